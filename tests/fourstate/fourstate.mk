# Four-state simulation of ete_top in Icarus after reset

FOURSTATE_DIR   := build/fourstate
FOURSTATE_LIBS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FOURSTATE_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ete_top.json"))["files"]))')
FOURSTATE_BENCH := tests/fourstate/ete_fourstate_tb.sv
FOURSTATE_BAD   := tests/fourstate/bad/out_fifo_stored_without_reset.patch

# Icarus connects the delayed_ nets of the timing checks to their pins by itself when it ignores the specify
# blocks. The cell copy that the Verilator bench uses must not be read here: Icarus merges each delayed_ net
# with its pin, so the added assignment drives the pin from itself and every reset synchronizer stays unknown.
FOURSTATE_KIT := $(FOURSTATE_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(FOURSTATE_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(FOURSTATE_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(FOURSTATE_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

FOURSTATE_COMPILE = iverilog -g2012 -DFUNCTIONAL -s ete_fourstate_tb -o $(1) $(FOURSTATE_KIT) $(2) $(FOURSTATE_BENCH)

.PHONY: fourstate fourstate-bad

fourstate:
	mkdir -p $(FOURSTATE_DIR)
	$(call FOURSTATE_COMPILE,$(FOURSTATE_DIR)/good.vvp,$(FOURSTATE_RTL)) > $(FOURSTATE_DIR)/good.build.log 2>&1 \
	  || (grep -v 'sorry\|warning' $(FOURSTATE_DIR)/good.build.log | tail -20; exit 1)
	vvp -n $(FOURSTATE_DIR)/good.vvp > $(FOURSTATE_DIR)/good.log 2>&1; \
	  grep 'ERROR\|FOURSTATE\|frames out' $(FOURSTATE_DIR)/good.log | head -30; \
	  grep -q '^FOURSTATE PASS$$' $(FOURSTATE_DIR)/good.log

# The output FIFO with its beat count left without reset: the check must report unknown outputs
fourstate-bad:
	mkdir -p $(FOURSTATE_DIR)/bad
	patch -s -o - rtl/ete_out_fifo.sv $(FOURSTATE_BAD) > $(FOURSTATE_DIR)/bad/ete_out_fifo.sv
	$(call FOURSTATE_COMPILE,$(FOURSTATE_DIR)/bad.vvp,$(filter-out rtl/ete_out_fifo.sv,$(FOURSTATE_RTL)) \
	  $(FOURSTATE_DIR)/bad/ete_out_fifo.sv) > $(FOURSTATE_DIR)/bad.build.log 2>&1 \
	  || (grep -v 'sorry\|warning' $(FOURSTATE_DIR)/bad.build.log | tail -20; exit 1)
	vvp -n $(FOURSTATE_DIR)/bad.vvp > $(FOURSTATE_DIR)/bad.log 2>&1; \
	  grep 'ERROR\|FOURSTATE' $(FOURSTATE_DIR)/bad.log | head -12; \
	  grep -q '^FOURSTATE FAIL' $(FOURSTATE_DIR)/bad.log && grep -q 'mac._valid is' $(FOURSTATE_DIR)/bad.log
