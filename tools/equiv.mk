# ============================================================================
# equiv.mk  gatesyn, eqcheck and laypnr command lines of the proofs
# ============================================================================

EQUIV_EXE        ?= eqcheck
EQUIV_REF_EXE    ?= gatesyn
EQUIV_LAYOUT_EXE ?= /usr/local/bin/laypnr
EQUIV_THREADS    ?= 2
EQUIV_WALL_S     ?= 1200

# eqcheck refuses a path through a symbolic link, and build/ is one.
EQUIV_BUILD := $(shell readlink -f $(CURDIR)/build)/$(if $(GRADE)$(REVISION),$(GRADE)$(REVISION)/)equiv

# Slow-corner cells of every threshold flavour, as in synthesis, then the
# ring macro, which is compared at its pins.
EQUIV_LIB_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
EQUIV_LIBS    := $(foreach flavour,LVT RVT SLVT, \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz) \
                 $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
# The RTL as one flat module of word-level cells, without the scan outputs,
# which the RTL ties low and layout later drives from the chains.
# $(call equiv_reference,TOP,REFERENCE,SOURCES[,BLACKBOXES])
define equiv_reference
$(EQUIV_REF_EXE) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(4)) \
  --remove-port scan_out -o $(2) --findings $(2).findings $(3) > $(2).log 2>&1 \
  || { tail -20 $(2).log; exit 1; }
grep -v '^\(wire\|module\|file\|memory\|box\|warning the output scan_out\) ' $(2).findings \
  | sed 's/^/reference finding: /' || true
endef

# ----------------------------------------------------------------------------
# Netlist of a layout database
# ----------------------------------------------------------------------------
# $(call equiv_layout_netlist,DATABASE,NETLIST)
define equiv_layout_netlist
printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) \
  | $(EQUIV_LAYOUT_EXE) -exit -no_splash -threads 1 -log $(2).log /dev/stdin > /dev/null \
  || { tail -5 $(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# eqcheck also refuses inputs in its own folder, so RUN_DIR is a real path
# and the inputs lie in RUN_DIR/in: the reference ref.v with its boxes, the
# netlist net.v and the synthesis stages, which guide the search.
# $(call equiv_job,RUN_DIR,TOP,CLOCKS)
define equiv_job
{ printf 'input_paths:\n'; \
  printf "  - ['in/ref.v', 'in/ref.v.boxes']\n"; \
  printf "  - ['in/net.v', 'in/ref.v.boxes']\n"; \
  printf "verilog_design1_top: '%s'\nverilog_design2_top: '%s'\n" $(2) $(2); \
  printf 'liberty_files: [%s]\n' "$(call equiv_list,$(EQUIV_LIBS))"; \
  printf 'mode: replace\ngolden_x: free\ncoarse_cells: true\n'; \
  printf 'clock: [%s]\n' "$(call equiv_list,$(3))"; \
  printf 'constants: {scan_en: 0}\n'; \
  printf "hints: ['in/stages']\n"; \
  printf 'threads: %s\nbudget_wall_s: %s\n' $(EQUIV_THREADS) $(EQUIV_WALL_S); \
  printf "report_json: 'report.json'\nlog_file: 'equiv.log'\n"; \
} > $(1)/job.yaml
endef

# $(call equiv_list,WORDS) gives 'a', 'b', 'c'
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_list   = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach word,$(1),'$(word)'))

# Exit 0 is a proof. 1 is a difference, and 2 and up mean no answer, so
# every other status fails.
# $(call equiv_run,RUN_DIR)
define equiv_run
rm -f $(1)/report.json $(1)/equiv.log
cd $(1) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -h 'Verdict:' run.log | tail -1 | sed 's/^.*Verdict: /verdict: /'; \
  grep -h 'Found difference for\|diagnosis:' run.log | head -2 | cut -c1-300; \
  exit $$status
endef

# $(call equiv_found_difference,RUN_DIR) succeeds only where the last run
# ended on a difference.
define equiv_found_difference
grep -q 'NOT-EQUIVALENT (exit 1)' $(1)/run.log
endef
