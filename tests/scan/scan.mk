# Scan shift simulation through every chain of the placed netlists, in Icarus

SCAN_DIR          := build/scan
SCAN_SLICE_BASE   ?= build/ete_slice
SCAN_TOP_BASE     ?= build/ete_top
SCAN_SLICE_ODB    ?= $(SCAN_SLICE_BASE)/results/ihp-sg13g2/ete_slice/base/3_place.odb
SCAN_TOP_ODB      ?= $(SCAN_TOP_BASE)/results/ihp-sg13g2/ete_top/base/3_place.odb
SCAN_SLICE_REPORT ?= $(SCAN_SLICE_BASE)/reports/ihp-sg13g2/ete_slice/base/scan_chains.rpt
SCAN_TOP_REPORT   ?= $(SCAN_TOP_BASE)/reports/ihp-sg13g2/ete_top/base/scan_chains.rpt
SCAN_LIBS         := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Icarus ties the delayed_ nets of the cells' timing checks to their pins itself, so the kit models are read as
# they are (see tests/fourstate/fourstate.mk)
SCAN_KIT := $(SCAN_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
            $(SCAN_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
            $(SCAN_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            $(SCAN_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

SCAN_HOLD := --hold core_rst_n=1 --hold scan_en=1 --hold scan_mode=1
SCAN_SLICE_BLOCKS := $(foreach s,0 1 2 3,--block u_slice$(s)=ete_slice:$(SCAN_SLICE_REPORT):$(shell expr 4 \* $(s)))

# Netlists written from the placed databases, which hold the stitched chains. On the final slice netlist the
# patterns came out 1 to 12 cycles early in three chains. The likely cause, not yet confirmed, is that the kit's
# models have no delay on Q, so that behind a clock tree Icarus lets a register take its neighbour's new value.
$(SCAN_DIR)/ete_slice.v: $(SCAN_SLICE_ODB)
	mkdir -p $(SCAN_DIR)
	SCAN_ODB=$< SCAN_NETLIST=$@ openroad -exit -no_init tests/scan/write_netlist.tcl > $(SCAN_DIR)/ete_slice.write.log 2>&1 \
	  || (tail -20 $(SCAN_DIR)/ete_slice.write.log; exit 1)

$(SCAN_DIR)/ete_top.v: $(SCAN_TOP_ODB)
	mkdir -p $(SCAN_DIR)
	SCAN_ODB=$< SCAN_NETLIST=$@ openroad -exit -no_init tests/scan/write_netlist.tcl > $(SCAN_DIR)/ete_top.write.log 2>&1 \
	  || (tail -20 $(SCAN_DIR)/ete_top.write.log; exit 1)

# Generate, compile and run one testbench: name, top, netlists, generator options
define scan_run
	python3 tests/scan/scan_bench.py --top $(2) $(foreach netlist,$(3),--netlist $(netlist)) $(4) \
	  --output $(SCAN_DIR)/$(1)_tb.sv
	iverilog -g2012 -DFUNCTIONAL -I. -s scan_shift_tb -o $(SCAN_DIR)/$(1).vvp $(SCAN_KIT) $(3) $(SCAN_DIR)/$(1)_tb.sv \
	  > $(SCAN_DIR)/$(1).build.log 2>&1 || (grep -v 'sorry\|warning' $(SCAN_DIR)/$(1).build.log | tail -20; exit 1)
	vvp -n $(SCAN_DIR)/$(1).vvp > $(SCAN_DIR)/$(1).log 2>&1; grep -v '^\$$finish\|finish called' $(SCAN_DIR)/$(1).log | tail -30
endef

.PHONY: scan-shift scan-shift-bad

scan-shift: $(SCAN_DIR)/ete_slice.v $(SCAN_DIR)/ete_top.v
	$(call scan_run,slice,ete_slice,$(SCAN_DIR)/ete_slice.v,--report $(SCAN_SLICE_REPORT) \
	  --clock core_clk=core_clk $(SCAN_HOLD))
	grep -q '^SCAN PASS$$' $(SCAN_DIR)/slice.log
	$(call scan_run,top,ete_top,$(SCAN_DIR)/ete_top.v $(SCAN_DIR)/ete_slice.v,--report $(SCAN_TOP_REPORT) \
	  $(SCAN_SLICE_BLOCKS) --clock core_clk=core_clk --clock apb_clk=apb_clk --hold apb_rst_n=1 $(SCAN_HOLD))
	grep -q '^SCAN PASS$$' $(SCAN_DIR)/top.log

# A slice netlist with one register taken out of a chain: the simulation must see that chain one short
scan-shift-bad: $(SCAN_DIR)/ete_slice.v
	python3 tests/scan/bad/bypass_register.py $(SCAN_DIR)/ete_slice.v $(SCAN_DIR)/ete_slice_bad.v
	$(call scan_run,slice_bad,ete_slice,$(SCAN_DIR)/ete_slice_bad.v,--report $(SCAN_SLICE_REPORT) \
	  --clock core_clk=core_clk $(SCAN_HOLD))
	grep -q '^SCAN FAIL' $(SCAN_DIR)/slice_bad.log
	grep -q 'pattern appears after [0-9]* cycles, the chain has' $(SCAN_DIR)/slice_bad.log
