# Scan shift simulation through every chain of the final netlists, in Icarus

SCAN_DIR          ?= build/scan
SCAN_SLICE_BASE   ?= build/ete_slice
SCAN_TOP_BASE     ?= build/ete_top
SCAN_STAGE        ?= eco/6_final
SCAN_SLICE_ODB    ?= $(SCAN_SLICE_BASE)/results/ihp-sg13g2/ete_slice/$(SCAN_STAGE).odb
SCAN_TOP_ODB      ?= $(SCAN_TOP_BASE)/results/ihp-sg13g2/ete_top/$(SCAN_STAGE).odb
SCAN_SLICE_REPORT ?= $(SCAN_SLICE_BASE)/reports/ihp-sg13g2/ete_slice/base/scan_chains.rpt
SCAN_TOP_REPORT   ?= $(SCAN_TOP_BASE)/reports/ihp-sg13g2/ete_top/base/scan_chains.rpt
SCAN_LIBS         := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Icarus ties the delayed_ nets of the cells' timing checks to their pins itself, with or without -gspecify,
# so the kit models are read as they are (see tests/fourstate/fourstate.mk)
SCAN_KIT := $(SCAN_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
            $(SCAN_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
            $(SCAN_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            $(SCAN_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

SCAN_HOLD := --hold core_rst_n=1 --hold scan_en=1 --hold scan_mode=1
SCAN_SLICE_BLOCKS := $(foreach s,0 1 2 3,--block u_slice$(s)=ete_slice:$(SCAN_SLICE_REPORT):$(shell expr 4 \* $(s)))

# Netlists named after their database, so that choosing another stage never reuses a netlist of the last one.
# The chains were stitched at placement, as the reports list them. Placed netlists: SCAN_STAGE=base/3_place.
SCAN_SLICE_NETLIST := $(SCAN_DIR)/ete_slice.$(basename $(notdir $(SCAN_SLICE_ODB))).v
SCAN_TOP_NETLIST   := $(SCAN_DIR)/ete_top.$(basename $(notdir $(SCAN_TOP_ODB))).v

$(SCAN_SLICE_NETLIST): $(SCAN_SLICE_ODB)
	mkdir -p $(SCAN_DIR)
	SCAN_ODB=$< SCAN_NETLIST=$@ openroad -exit -no_init tests/scan/write_netlist.tcl > $(@:.v=.write.log) 2>&1 \
	  || (tail -20 $(@:.v=.write.log); exit 1)

$(SCAN_TOP_NETLIST): $(SCAN_TOP_ODB)
	mkdir -p $(SCAN_DIR)
	SCAN_ODB=$< SCAN_NETLIST=$@ openroad -exit -no_init tests/scan/write_netlist.tcl > $(@:.v=.write.log) 2>&1 \
	  || (tail -20 $(@:.v=.write.log); exit 1)

# Generate, compile and run one testbench: name, top, netlists, generator options. The bench annotates every
# register with a clock to output delay. Without -gspecify Icarus drops the annotation with only a warning, and
# an SDF file that fails to load leaves the zero delays too. Either fails the run, since the chains would then
# shift early behind the clock tree.
define scan_run
	python3 tests/scan/scan_bench.py --top $(2) $(foreach netlist,$(3),--netlist $(netlist)) $(4) \
	  --output $(SCAN_DIR)/$(1)_tb.sv
	iverilog -g2012 -gspecify -DFUNCTIONAL -I. -s scan_shift_tb -o $(SCAN_DIR)/$(1).vvp $(SCAN_KIT) $(3) \
	  $(SCAN_DIR)/$(1)_tb.sv > $(SCAN_DIR)/$(1).build.log 2>&1 \
	  || (grep -v 'sorry\|warning' $(SCAN_DIR)/$(1).build.log | tail -20; exit 1)
	! grep -m 3 'Omitting .sdf_annotate' $(SCAN_DIR)/$(1).build.log
	vvp -n $(SCAN_DIR)/$(1).vvp > $(SCAN_DIR)/$(1).log 2>&1; \
	  grep -v '^\$$finish\|finish called\|^SDF' $(SCAN_DIR)/$(1).log | tail -30
	! grep -m 10 '^SDF' $(SCAN_DIR)/$(1).log
endef

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-bad

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(SCAN_SLICE_NETLIST)
	$(call scan_run,slice,ete_slice,$(SCAN_SLICE_NETLIST),--report $(SCAN_SLICE_REPORT) \
	  --clock core_clk=core_clk $(SCAN_HOLD))
	grep -q '^SCAN PASS$$' $(SCAN_DIR)/slice.log

scan-shift-top: $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST)
	$(call scan_run,top,ete_top,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),--report $(SCAN_TOP_REPORT) \
	  $(SCAN_SLICE_BLOCKS) --clock core_clk=core_clk --clock apb_clk=apb_clk --hold apb_rst_n=1 $(SCAN_HOLD))
	grep -q '^SCAN PASS$$' $(SCAN_DIR)/top.log

# A slice netlist with one register taken out of a chain: the simulation must see that chain one short, and
# every other chain at its length
scan-shift-bad: $(SCAN_SLICE_NETLIST)
	python3 tests/scan/bad/bypass_register.py $(SCAN_SLICE_NETLIST) $(SCAN_DIR)/ete_slice_bad.v
	$(call scan_run,slice_bad,ete_slice,$(SCAN_DIR)/ete_slice_bad.v,--report $(SCAN_SLICE_REPORT) \
	  --clock core_clk=core_clk $(SCAN_HOLD))
	grep -q '^SCAN FAIL' $(SCAN_DIR)/slice_bad.log
	awk '/^ERROR: chain/ { chains++ } /pattern appears after/ && $$9 == $$14 - 1 { short++ } \
	  END { exit !(chains == 1 && short == 1) }' $(SCAN_DIR)/slice_bad.log
