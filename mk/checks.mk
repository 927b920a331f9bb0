# ============================================================================
# checks.mk  Reset, scan shift and threshold checks of both levels
# ============================================================================

CHECKS_BUILD := $(GRADE_BUILD)/checks
CHECKS_FLOW  := $(FLOW_BUILD)

export CELL_MODELS ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell

SLICE_FLOW_RESULTS := $(CHECKS_FLOW)/txr_slice/results/asap7/txr_slice/base
SLICE_FLOW_REPORTS := $(CHECKS_FLOW)/txr_slice/reports/asap7/txr_slice/base
TOP_FLOW_RESULTS   := $(CHECKS_FLOW)/txr_top/results/asap7/txr_top/base
TOP_FLOW_REPORTS   := $(CHECKS_FLOW)/txr_top/reports/asap7/txr_top/base

CHECK_SLICE_NETLIST ?= $(CHECKS_FLOW)/txr_slice/synth/txr_slice.v
CHECK_TOP_NETLIST   ?= $(CHECKS_FLOW)/txr_top/synth/txr_top.v

# Latest layout database or DEF of a level, empty before placement
latest_database = $(firstword $(wildcard $(addprefix $(1)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
latest_def      = $(firstword $(wildcard $(addprefix $(1)/,6_final.def 3_place.def)))

.PHONY: check-reset check-reset-netlist check-reset-fail \
        scan-shift scan-shift-slice scan-shift-top scan-shift-trial scan-shift-fail scan-shift-list-fail \
        check-slvt check-slvt-fail

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
check-reset:
	status=0; \
	scripts/check_reset_xstate.sh txr_slice || status=1; \
	scripts/check_reset_xstate.sh txr_top || status=1; \
	exit $$status

check-reset-netlist:
	status=0; \
	scripts/check_reset_xstate.sh txr_slice --netlist $(CHECK_SLICE_NETLIST) || status=1; \
	scripts/check_reset_xstate.sh txr_top --netlist $(CHECK_TOP_NETLIST) \
	  --block $(CHECK_SLICE_NETLIST) || status=1; \
	exit $$status

# The case takes the occupancy reset out of the log FIFO in a copy of the
# RTL. The check must then fail on an X log_credit, not for another reason.
RESET_CASE       := tests/cases/txr_log_fifo.no_used_reset.patch
RESET_CASE_BUILD := $(CHECKS_BUILD)/reset_case

check-reset-fail:
	rm -rf $(RESET_CASE_BUILD)
	mkdir -p $(RESET_CASE_BUILD)
	cp -r rtl $(RESET_CASE_BUILD)/rtl
	patch -s -p1 -d $(RESET_CASE_BUILD)/rtl < $(RESET_CASE)
	if scripts/check_reset_xstate.sh txr_slice --rtl $(RESET_CASE_BUILD)/rtl \
	     --out $(RESET_CASE_BUILD)/txr_slice > $(RESET_CASE_BUILD)/check.log; then \
	  cat $(RESET_CASE_BUILD)/check.log; \
	  echo "check-reset-fail: the check passed a slice without the log FIFO reset"; exit 1; \
	fi
	cat $(RESET_CASE_BUILD)/check.log
	grep -q 'log_credit is X or Z' $(RESET_CASE_BUILD)/check.log \
	  || { echo "check-reset-fail: the check failed, but not on log_credit"; exit 1; }
	@echo "check-reset-fail: the check failed as it must"

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The netlists are written from the latest layout database of each level,
# after the chains were stitched. Top chain k runs through the top's own
# flops and then through the four chains of slice k.
SCAN_BUILD          := $(CHECKS_BUILD)/scan
SLICE_SCAN_DATABASE := $(call latest_database,$(SLICE_FLOW_RESULTS))
TOP_SCAN_DATABASE   := $(call latest_database,$(TOP_FLOW_RESULTS))
SLICE_SCAN_NETLIST  := $(SCAN_BUILD)/txr_slice.stitched.v
TOP_SCAN_NETLIST    := $(SCAN_BUILD)/txr_top.stitched.v
TOP_CHAIN_ROUTE     := own $(foreach chain,0 1 2 3,g_slice[{chain}].u_slice:$(chain))
SLICE_STITCH_REPORT := $(wildcard $(SLICE_FLOW_REPORTS)/scan_chains.txt)
TOP_STITCH_REPORT   := $(wildcard $(TOP_FLOW_REPORTS)/scan_chains.txt)

# Each flop must shift at the place and with the inversion that the chain
# list gives. The lists are written from the routed netlists, or from the
# netlist of the latest database before routing.
SLICE_LIST_NETLIST  := $(or $(wildcard $(SLICE_FLOW_RESULTS)/6_final.v),$(SLICE_SCAN_NETLIST))
TOP_LIST_NETLIST    := $(or $(wildcard $(TOP_FLOW_RESULTS)/6_final.v),$(TOP_SCAN_NETLIST))
SLICE_CHAIN_LIST    := $(SCAN_BUILD)/txr_slice.chains.txt
TOP_CHAIN_LIST      := $(SCAN_BUILD)/txr_top.chains.txt

$(SCAN_BUILD)/txr_slice.chains.txt: $(SLICE_LIST_NETLIST) scripts/scan_chain_list.py
	python3 scripts/scan_chain_list.py $< --top txr_slice --chains 4 --output $@

$(SCAN_BUILD)/txr_top.chains.txt: $(TOP_LIST_NETLIST) $(SLICE_LIST_NETLIST) scripts/scan_chain_list.py
	python3 scripts/scan_chain_list.py $< --top txr_top --chains 8 --block $(SLICE_LIST_NETLIST) --output $@

$(SLICE_SCAN_NETLIST): $(or $(SLICE_SCAN_DATABASE),no-database-txr_slice)
	mkdir -p $(@D)
	$(call write_netlist,$<,$@)

$(TOP_SCAN_NETLIST): $(or $(TOP_SCAN_DATABASE),no-database-txr_top)
	mkdir -p $(@D)
	$(call write_netlist,$<,$@)

# A netlist left from an earlier layout is not used once its database is gone
.PHONY: no-database-txr_slice no-database-txr_top
no-database-txr_slice no-database-txr_top:
	@echo "scan_shift $(subst no-database-,,$@): FAIL, cannot check: the level has no layout database"
	@exit 1

scan-shift:
	status=0; \
	$(MAKE) --no-print-directory scan-shift-slice || status=1; \
	$(MAKE) --no-print-directory scan-shift-top || status=1; \
	exit $$status

scan-shift-slice: $(SLICE_SCAN_NETLIST) $(SLICE_CHAIN_LIST)
	python3 scripts/scan_shift.py $(SLICE_SCAN_NETLIST) --top txr_slice --chains 4 --route own \
	  $(addprefix --stitch-report ,$(SLICE_STITCH_REPORT)) --chain-list $(SLICE_CHAIN_LIST) \
	  --out $(SCAN_BUILD)/txr_slice

scan-shift-top: $(TOP_SCAN_NETLIST) $(SLICE_SCAN_NETLIST) $(TOP_CHAIN_LIST) $(SLICE_CHAIN_LIST)
	python3 scripts/scan_shift.py $(TOP_SCAN_NETLIST) --top txr_top --chains 8 \
	  --block $(SLICE_SCAN_NETLIST) --route "$(TOP_CHAIN_ROUTE)" \
	  $(addprefix --stitch-report ,$(TOP_STITCH_REPORT)) \
	  --chain-list $(TOP_CHAIN_LIST) --block-list $(SLICE_CHAIN_LIST) --out $(SCAN_BUILD)/txr_top

# Until the top is laid out, its synthesized netlist is stitched here in
# name order, in front of the stitched slices, to try the check.
SCAN_TRIAL := $(SCAN_BUILD)/trial

scan-shift-trial: $(SLICE_SCAN_NETLIST)
	mkdir -p $(SCAN_TRIAL)
	python3 tests/scan_shift/make_test_netlist.py $(CHECK_TOP_NETLIST) --top txr_top --chains 8 \
	  --output $(SCAN_TRIAL)/txr_top.stitched.v --report $(SCAN_TRIAL)/txr_top.chains.txt
	python3 scripts/scan_shift.py $(SCAN_TRIAL)/txr_top.stitched.v --top txr_top --chains 8 \
	  --block $(SLICE_SCAN_NETLIST) --route "$(TOP_CHAIN_ROUTE)" \
	  --stitch-report $(SCAN_TRIAL)/txr_top.chains.txt \
	  --out $(SCAN_TRIAL)/txr_top

# One flop in the middle of slice chain 2 has its scan enable tied low. The
# chain still traces, so only the shift itself can find the fault.
SCAN_FAULT := $(SCAN_BUILD)/fault

scan-shift-fail: $(SLICE_SCAN_NETLIST)
	mkdir -p $(SCAN_FAULT)
	python3 tests/scan_shift/make_test_netlist.py $(SLICE_SCAN_NETLIST) --top txr_slice --chains 4 \
	  --cut-scan-enable 2 --output $(SCAN_FAULT)/txr_slice.cut.v
	if python3 scripts/scan_shift.py $(SCAN_FAULT)/txr_slice.cut.v --top txr_slice --chains 4 \
	     --out $(SCAN_FAULT)/txr_slice > $(SCAN_FAULT)/check.log; then \
	  cat $(SCAN_FAULT)/check.log; \
	  echo "scan-shift-fail: the check passed a chain with a flop out of shift"; exit 1; \
	fi
	cat $(SCAN_FAULT)/check.log
	grep -q 'chain 2 shifted: .*FAILED' $(SCAN_FAULT)/check.log \
	  || { echo "scan-shift-fail: the check failed, but not on chain 2"; exit 1; }
	@echo "scan-shift-fail: the check failed as it must"

# The case is the list of the release 1.3 base slice with the flops at
# places 600 and 601 of chain 1 swapped. Its counts and inversions still
# agree with the netlist, so only the flop check of the shift can find it.
# It fits only a slice stitched in that order.
SCAN_LIST_CASE  := tests/cases/txr_slice.swapped.chains.txt
SCAN_LIST_FAULT := $(SCAN_BUILD)/list_fault

scan-shift-list-fail: $(SLICE_SCAN_NETLIST)
	mkdir -p $(SCAN_LIST_FAULT)
	if python3 scripts/scan_shift.py $(SLICE_SCAN_NETLIST) --top txr_slice --chains 4 \
	     --chain-list $(SCAN_LIST_CASE) --out $(SCAN_LIST_FAULT)/txr_slice > $(SCAN_LIST_FAULT)/check.log; then \
	  cat $(SCAN_LIST_FAULT)/check.log; \
	  echo "scan-shift-list-fail: the check passed a list with two flops swapped"; exit 1; \
	fi
	cat $(SCAN_LIST_FAULT)/check.log
	grep -q 'chain 1 flops: .*, position 600 (.*FAILED$$' $(SCAN_LIST_FAULT)/check.log \
	  || { echo "scan-shift-list-fail: the check failed, but not at place 600 of chain 1"; exit 1; }
	test $$(grep -c 'flops: .*, ok$$' $(SCAN_LIST_FAULT)/check.log) -eq 3 \
	  || { echo "scan-shift-list-fail: the check failed on other chains too"; exit 1; }
	@echo "scan-shift-list-fail: the check failed as it must"

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
CHECK_SLVT_FILES ?= $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST) \
                    $(call latest_def,$(SLICE_FLOW_RESULTS)) $(call latest_def,$(TOP_FLOW_RESULTS))

check-slvt:
	python3 scripts/check_slvt.py $(CHECK_SLVT_FILES)

check-slvt-fail:
	mkdir -p $(CHECKS_BUILD)
	if python3 scripts/check_slvt.py tests/cases/slvt_over_limit.v > $(CHECKS_BUILD)/slvt_case.log; then \
	  cat $(CHECKS_BUILD)/slvt_case.log; \
	  echo "check-slvt-fail: the check passed a netlist over the limit"; exit 1; \
	fi
	cat $(CHECKS_BUILD)/slvt_case.log
	grep -q 'FAIL, 2 of 4 standard cells SLVT' $(CHECKS_BUILD)/slvt_case.log \
	  || { echo "check-slvt-fail: the check failed, but not on the share"; exit 1; }
	@echo "check-slvt-fail: the check failed as it must"
