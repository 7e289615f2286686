# ==========================================================================
# scan.mk -- scan chain trace and scan shift simulation targets
# ==========================================================================

SCAN_JOBS ?= 2

# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------
# The routed netlists of the flow once they exist. Until the slice has its
# final netlist, one is written from its routed database, that of the flow
# or else that of run mbx_slice_route_2.
SCAN_SLICE_RESULTS   := build/mbx_slice/results/asap7/mbx_slice
SCAN_SLICE_FINAL     := $(SCAN_SLICE_RESULTS)/base/6_final.v
SCAN_SLICE_ROUTE_ODB ?= $(firstword $(wildcard $(SCAN_SLICE_RESULTS)/base/5_route.odb) \
                                    $(SCAN_SLICE_RESULTS)/cts13/5_route.odb)
SCAN_SLICE_NETLIST   ?= $(if $(wildcard $(SCAN_SLICE_FINAL)),$(SCAN_SLICE_FINAL),build/scan_slice/mbx_slice_route.v)
SCAN_TOP_RESULTS     ?= build/mbx_top/results/asap7/mbx_top
SCAN_TOP_VARIANT     ?= $(TOP_SIGNOFF_VARIANT)
SCAN_TOP_NETLIST     ?= $(firstword $(wildcard $(SCAN_TOP_RESULTS)/$(SCAN_TOP_VARIANT)/6_final.v) $(SCAN_TOP_RESULTS)/base/6_final.v)
SCAN_TOP_PLACED_ODB  ?= $(SCAN_TOP_RESULTS)/base/3_place.odb
SCAN_TOP_OUT         ?= build/scan_shift_top

SCAN_SHIFT := $(PYTHON) scripts/scan_shift/scan_shift.py --jobs $(SCAN_JOBS)

.PHONY: scan-models scan-shift-slice scan-shift-top scan-shift-bad scan-shift-spare-bad scan-trace-top

build/scan_slice/mbx_slice_route.v: $(SCAN_SLICE_ROUTE_ODB)
	mkdir -p $(dir $@)
	SCAN_ODB=$< SCAN_VERILOG=$@ openroad -exit -no_splash scripts/scan_shift/write_netlist.tcl

# Cell models, generated from the kit's Liberty and committed
scan-models:
	$(PYTHON) scripts/scan_shift/cell_models.py --out sim/asap7_cells.v

# --------------------------------------------------------------------------
# Shift simulation of each level
# --------------------------------------------------------------------------
scan-shift-slice: $(SCAN_SLICE_NETLIST)
	$(SCAN_SHIFT) $(SCAN_SLICE_NETLIST) --top mbx_slice --out build/scan_shift_slice \
	    | tee build/scan_shift_slice.log; exit $${PIPESTATUS[0]}

scan-shift-top: $(SCAN_SLICE_NETLIST)
	$(SCAN_SHIFT) $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) --top mbx_top --out $(SCAN_TOP_OUT) \
	    | tee $(SCAN_TOP_OUT).log; exit $${PIPESTATUS[0]}

# Chains of the placed top, traced without simulation
scan-trace-top: $(SCAN_SLICE_NETLIST)
	mkdir -p build/scan_trace_top
	SCAN_ODB=$(SCAN_TOP_PLACED_ODB) SCAN_VERILOG=build/scan_trace_top/mbx_top_place.v \
	    openroad -exit -no_splash scripts/scan_shift/write_netlist.tcl
	$(SCAN_SHIFT) build/scan_trace_top/mbx_top_place.v $(SCAN_SLICE_NETLIST) --top mbx_top \
	    --out build/scan_trace_top --trace-only

# --------------------------------------------------------------------------
# Bad input
# --------------------------------------------------------------------------
# One slice flop has its scan enable tied low. The simulation must fail on
# the chain that holds it, and on no other.
SCAN_BAD_FLOP := u_tags/g_set[11].g_way[0].tag_q[3]$$_DFF_P_

scan-shift-bad: $(SCAN_SLICE_NETLIST)
	rm -rf build/scan_shift_bad
	mkdir -p build/scan_shift_bad
	sed -f tests/cases/scan_shift_bad/se_tied_low.sed $(SCAN_SLICE_NETLIST) > build/scan_shift_bad/mbx_slice.v
	! cmp -s $(SCAN_SLICE_NETLIST) build/scan_shift_bad/mbx_slice.v
	! $(SCAN_SHIFT) build/scan_shift_bad/mbx_slice.v --top mbx_slice --out build/scan_shift_bad \
	    --locate '$(SCAN_BAD_FLOP)' > build/scan_shift_bad/check.log
	cat build/scan_shift_bad/check.log
	grep -q '^SCAN-SHIFT FAIL' build/scan_shift_bad/check.log
	chain=$$(awk '$$1 == "LOCATE" { print $$4 }' build/scan_shift_bad/check.log); \
	    test -n "$$chain" && \
	    grep -Eq "^CHAIN +$$chain .* FAIL$$" build/scan_shift_bad/check.log && \
	    test $$(grep -c '^CHAIN .* FAIL$$' build/scan_shift_bad/check.log) -eq 1

# A spare flop wired to the clock but on no chain: the trace must name it
# as a scan flop on no chain.
scan-shift-spare-bad: $(SCAN_SLICE_NETLIST)
	rm -rf build/scan_shift_spare_bad
	mkdir -p build/scan_shift_spare_bad
	sed -f tests/cases/scan_shift_bad/spare_clocked.sed $(SCAN_SLICE_NETLIST) > build/scan_shift_spare_bad/mbx_slice.v
	! cmp -s $(SCAN_SLICE_NETLIST) build/scan_shift_spare_bad/mbx_slice.v
	! $(SCAN_SHIFT) build/scan_shift_spare_bad/mbx_slice.v --top mbx_slice --out build/scan_shift_spare_bad \
	    --trace-only > build/scan_shift_spare_bad/check.log
	cat build/scan_shift_spare_bad/check.log
	grep -q '^trace: mbx_slice: 1 scan flops on no chain, first spare_c01_r1_sdfhx1_0' build/scan_shift_spare_bad/check.log
	grep -q '^SCAN-SHIFT FAIL' build/scan_shift_spare_bad/check.log
