# ==========================================================================
# checks.mk -- flat timing, clock insertion, SLVT and utilization checks
# ==========================================================================

CHECK_THREADS   ?= 2
CHECK_MEMORY_KB ?= 12000000
CHECK_TIMEOUT_S ?= 1800

.PHONY: check-own check-flat-timing check-flat-timing-bad check-clock-insertion check-clock-insertion-bad
.PHONY: check-slvt check-slvt-bad check-utilization check-utilization-bad

check-own: check-flat-timing check-clock-insertion check-slvt check-utilization

# --------------------------------------------------------------------------
# Inputs: the sign-off runs and the final databases
# --------------------------------------------------------------------------

CHECK_SIGNOFF_TOP   ?= build/signoff/mbx_top
CHECK_SIGNOFF_SLICE ?= build/signoff/mbx_slice
# A top's judged ECO round holds its final database once that stage has run.
CHECK_TOP_RESULTS   ?= build/mbx_top/results/asap7/mbx_top
CHECK_TOP_VARIANT   ?= $(TOP_SIGNOFF_VARIANT)
CHECK_TOP_ODB       ?= $(firstword $(wildcard $(CHECK_TOP_RESULTS)/$(CHECK_TOP_VARIANT)/6_final.odb) $(CHECK_TOP_RESULTS)/base/6_final.odb)
CHECK_SLICE_ODB     ?= build/mbx_slice/results/asap7/mbx_slice/base/6_final.odb

FLAT_TOP_NETLIST    ?= $(CHECK_SIGNOFF_TOP)/layout/final.v
FLAT_SLICE_NETLIST  ?= $(CHECK_SIGNOFF_SLICE)/layout/final.v
FLAT_TOP_SPEF_slow  ?= $(CHECK_SIGNOFF_TOP)/parasitics/SS.spef
FLAT_TOP_SPEF_fast  ?= $(CHECK_SIGNOFF_TOP)/parasitics/FF.spef
FLAT_SLICE_SPEF_slow ?= $(CHECK_SIGNOFF_SLICE)/parasitics/SS.spef
FLAT_SLICE_SPEF_fast ?= $(CHECK_SIGNOFF_SLICE)/parasitics/FF.spef
FLAT_TOP_PARASITICS ?= extracted
FLAT_SDC_func       ?= constraints/mbx_top.func.sdc
FLAT_SDC_shift      ?= constraints/mbx_top.shift.sdc
FLAT_DIR            ?= build/checks_flat

# The slice's flow lists every flavour of the kit's NLDM Liberty and the
# SRAM views for each corner, as the flat netlists need.
CHECK_ORFS = $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=flow/mbx_slice/config.mk WORK_HOME=build/checks_orfs
CHECK_LIBERTY_slow = $(shell $(CHECK_ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
CHECK_LIBERTY_fast = $(shell $(CHECK_ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')

# --------------------------------------------------------------------------
# Flat timing
# --------------------------------------------------------------------------

FLAT_SESSION_TOP = $(FLAT_TOP_NETLIST)

# One session for each mode and corner: $(call flat_session,MODE,CORNER,FOLDER,SCRIPT)
flat_session = ( set -o pipefail; mkdir -p $(3); ulimit -v $(CHECK_MEMORY_KB); \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(FLAT_SDC_$(1)) FLAT_LIBERTY="$(CHECK_LIBERTY_$(2))" \
  FLAT_TOP_NETLIST=$(FLAT_SESSION_TOP) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_$(2)) \
  FLAT_TOP_PARASITICS="$(FLAT_TOP_PARASITICS)" FLAT_REPORT_DIR=$(3) \
  timeout $(CHECK_TIMEOUT_S) sta -no_splash -exit -threads $(CHECK_THREADS) scripts/$(4).tcl 2>&1 \
  | tee $(3)/$(4)_$(1)_$(2).log )

check-flat-timing:
	rm -f $(FLAT_DIR)/flat_timing_*.log
	status=0; \
	$(call flat_session,func,slow,$(FLAT_DIR),flat_timing) || status=1; \
	$(call flat_session,func,fast,$(FLAT_DIR),flat_timing) || status=1; \
	$(call flat_session,shift,slow,$(FLAT_DIR),flat_timing) || status=1; \
	$(call flat_session,shift,fast,$(FLAT_DIR),flat_timing) || status=1; \
	grep -h "^FLAT TIMING" $(FLAT_DIR)/flat_timing_*.log; \
	if [ $$status -ne 0 ]; then echo "FLAT TIMING FAIL: see $(FLAT_DIR)"; exit 1; fi; \
	echo "FLAT TIMING PASS: func and shift at slow and fast"

# A setup uncertainty of 900 ps and a hold uncertainty of 300 ps on
# core_clk must give negative setup and hold slack.
FLAT_BAD_DIR := build/checks_flat_bad

check-flat-timing-bad: FLAT_SDC_func = tests/cases/flat_timing_bad/uncertainty.sdc
check-flat-timing-bad:
	rm -f $(FLAT_BAD_DIR)/flat_timing_func_slow.log
	! $(call flat_session,func,slow,$(FLAT_BAD_DIR),flat_timing)
	tail -1 $(FLAT_BAD_DIR)/flat_timing_func_slow.log | \
	  grep -E "^FLAT TIMING FAIL func slow: setup -[0-9.]+ ps, hold -[0-9.]+ ps"

# --------------------------------------------------------------------------
# Clock insertion and skew
# --------------------------------------------------------------------------

# Measured in the functional mode, in which the clock gates pass the clock
CLOCK_DIR ?= build/checks_clock

check-clock-insertion:
	rm -f $(CLOCK_DIR)/clock_insertion_*.log
	status=0; \
	$(call flat_session,func,slow,$(CLOCK_DIR),clock_insertion) || status=1; \
	$(call flat_session,func,fast,$(CLOCK_DIR),clock_insertion) || status=1; \
	grep -h "^CLOCK INSERTION" $(CLOCK_DIR)/clock_insertion_*.log; \
	if [ $$status -ne 0 ]; then echo "CLOCK INSERTION FAIL: see $(CLOCK_DIR)"; exit 1; fi; \
	echo "CLOCK INSERTION PASS: slow and fast"

# Ten BUFx2 between the clock net and u_slice3's clock pin, in a copy of
# the top's netlist, must make that slice the latest and fail the skew.
CLOCK_BAD_DIR := build/checks_clock_bad

check-clock-insertion-bad: FLAT_SESSION_TOP = $(CLOCK_BAD_DIR)/mbx_top_late_slice3.v
check-clock-insertion-bad:
	mkdir -p $(CLOCK_BAD_DIR)
	rm -f $(CLOCK_BAD_DIR)/clock_insertion_func_slow.log
	$(PYTHON) tests/cases/clock_insertion_bad/delay_chain.py $(FLAT_TOP_NETLIST) $(CLOCK_BAD_DIR)/mbx_top_late_slice3.v
	! $(call flat_session,func,slow,$(CLOCK_BAD_DIR),clock_insertion)
	grep -q "latest slice clock pin u_slice3/core_clk" $(CLOCK_BAD_DIR)/clock_insertion_func_slow.log
	tail -1 $(CLOCK_BAD_DIR)/clock_insertion_func_slow.log | grep -E "^CLOCK INSERTION FAIL .*skew [0-9.]+ ps over 100 ps"

# --------------------------------------------------------------------------
# SLVT share
# --------------------------------------------------------------------------

SLVT_DIR ?= build/checks_slvt

check-slvt:
	mkdir -p $(SLVT_DIR)
	set -o pipefail; $(PYTHON) scripts/slvt_share.py $(CHECK_SLICE_ODB) $(CHECK_TOP_ODB) | tee $(SLVT_DIR)/slvt.log

# Four SLVT cells in ten standard cells, beside a tap, fill and decap
check-slvt-bad:
	mkdir -p build/checks_slvt_bad
	! $(PYTHON) scripts/slvt_share.py tests/cases/slvt_bad/slvt_heavy.v > build/checks_slvt_bad/slvt.log
	cat build/checks_slvt_bad/slvt.log
	tail -1 build/checks_slvt_bad/slvt.log | grep -q "^SLVT FAIL: slvt_heavy SLVT share 40.0% exceeds 35%"

# --------------------------------------------------------------------------
# Slice utilization and channels between slices
# --------------------------------------------------------------------------

UTILIZATION_DIR ?= build/checks_utilization

check-utilization:
	mkdir -p $(UTILIZATION_DIR)
	set -o pipefail; $(PYTHON) scripts/slice_utilization.py --slice $(CHECK_SLICE_ODB) --top $(CHECK_TOP_ODB) \
	  | tee $(UTILIZATION_DIR)/utilization.log

# Three SRAMs in a 48 um core, a 14 um channel and a row in another channel
check-utilization-bad:
	$(PYTHON) tests/cases/utilization_bad/make_case.py build/checks_utilization_bad
	! $(PYTHON) scripts/slice_utilization.py --slice build/checks_utilization_bad/slice.def \
	    --top build/checks_utilization_bad/top.def --lef build/checks_utilization_bad/mbx_slice.lef \
	    > build/checks_utilization_bad/utilization.log
	grep "^UTILIZATION FAIL" build/checks_utilization_bad/utilization.log
	grep -q "utilization 61.7% exceeds 55%" build/checks_utilization_bad/utilization.log
	grep -q "channel u_slice1 | u_slice2 is 14.008 um wide, over 12 um" build/checks_utilization_bad/utilization.log
	grep -q "channel u_slice5 | u_slice6 is not plain" build/checks_utilization_bad/utilization.log

# --------------------------------------------------------------------------
# Spare-cell inventory
# --------------------------------------------------------------------------

# Written from each level's final database into doc/, where it is kept
SPARES_LEVEL   ?= a0
SPARES_DIR     ?= build/checks_spares

.PHONY: check-spares check-spares-slice check-spares-bad

check-spares:
	mkdir -p $(SPARES_DIR)
	set -o pipefail; $(PYTHON) scripts/spare_inventory.py $(CHECK_TOP_ODB) --level "$(SPARES_LEVEL) top" \
	  --min-clusters 40 --out doc/spares_$(SPARES_LEVEL).csv | tee $(SPARES_DIR)/spares_$(SPARES_LEVEL).log

check-spares-slice:
	mkdir -p $(SPARES_DIR)
	set -o pipefail; $(PYTHON) scripts/spare_inventory.py $(CHECK_SLICE_ODB) --level slice \
	  --min-clusters 16 --out doc/spares_slice.csv | tee $(SPARES_DIR)/spares_slice.log

# A resized spare and a removed one
check-spares-bad:
	mkdir -p build/checks_spares_bad
	! $(PYTHON) scripts/spare_inventory.py tests/cases/spare_inventory_bad/spares.def --level bad \
	    > build/checks_spares_bad/spares.log
	cat build/checks_spares_bad/spares.log
	grep -q "spare_c01_r0_nand2x1_1 is a NAND2x2_ASAP7_75t_R, not the nand2x1 of its name" build/checks_spares_bad/spares.log
	grep -q "spare_c01_r0 lacks its cells \[2\]" build/checks_spares_bad/spares.log
