# ============================================================================
# bench.mk  Simulator command lines of the top testbench
# ============================================================================

TOP_SIM   ?= verilator
FLOW_HOME ?= /opt/orfs/flow

# The RTL instantiates the kit's clock gate cell, so the kit's cell models
# are read as a library.
TOP_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------
# $(call top_bench_build_verilator,OUT_DIR,SOURCES)
define top_bench_build_verilator
mkdir -p $(1)
verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --top-module txr_top_tb -v $(TOP_CELL_MODELS) $(2) \
  --Mdir $(1)/obj -o txr_top_tb > $(1)/build.log 2>&1 \
  || { grep '%Error' $(1)/build.log | head -20; exit 1; }
endef

# $(call top_bench_run_verilator,OUT_DIR,PLUSARGS)
top_bench_run_verilator = $(1)/obj/txr_top_tb $(2)

# ----------------------------------------------------------------------------
# Poppy
# ----------------------------------------------------------------------------
# Poppy compiles and runs in one call, so its build step only writes the
# source list. Four states show an unknown control output after reset.
define top_bench_build_poppy
mkdir -p $(1)
printf '%s\n' -nospecify -timescale 1ns/1ps --threads 4 --cache $(1)/cache \
  -v $(TOP_CELL_MODELS) $(2) > $(1)/sources.f
endef

top_bench_run_poppy = poppy sim -f $(1)/sources.f --top txr_top_tb $(2)

top_bench_build = $(call top_bench_build_$(TOP_SIM),$(1),$(2))
top_bench_run   = $(call top_bench_run_$(TOP_SIM),$(1),$(2))
