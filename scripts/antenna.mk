# Antennas of the top's GDS under a strict copy of the kit's deck

ANTENNA_DIR := build/own_checks/antenna
ANTENNA_GDS ?= $(TOP_FINAL)/6_final.gds
ANTENNA_TOPCELL ?= ete_top
ANTENNA_TIMEOUT ?= 7200
ANTENNA_THREADS ?= 2
ANTENNA_KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# Strict deck
# The kit's deck takes a net as protected once any diffusion joins it on any layer, and then judges it against
# Ant.e (20000), so an input driven from across the slice's edge passes even where its lower metals reach the
# gate long before the driver does. The copy gives no net a diode flag, so every net is judged against Ant.b
# (200), and counts a diode on each layer only when that layer's connections already reach it. Every edit is
# checked, because a changed kit deck would leave the copy as lenient as the original.
$(ANTENNA_DIR)/strict.drc: $(ANTENNA_KIT_DECKS)/antenna.drc scripts/antenna.mk
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $< > $@.tmp
	@grep -q "put('has_diode', 0)" $@.tmp && grep -q '{ "d" => diode, var =>' $@.tmp \
	  && grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" $@.tmp \
	  && grep -q "^script_dir = '$(ANTENNA_KIT_DECKS)'" $@.tmp \
	  || { echo "ANTENNA FAIL: the kit's antenna.drc no longer takes the strict edits"; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

# One run: GDS, top cell, output folder, time-out in seconds
# The deck reads a relative report path from the GDS's folder, so both paths are absolute.
# The deck's default is a thread for every core, so the count is always given.
antenna_run = mkdir -p $(3); rm -f $(3)/antenna.lyrdb; start=$$(date +%s); \
  timeout -k 60 $(4) klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
    -rd report=$(abspath $(3))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(3)/klayout.log 2>&1; status=$$?; \
  [ $$status -eq 0 ] || tail -5 $(3)/klayout.log; \
  $(PYTHON) scripts/antenna_check.py $(3)/antenna.lyrdb --topcell $(2) --gds $(1) --status $$status \
    --seconds $$(( $$(date +%s) - start )) > $(3)/verdict.log 2>&1; checked=$$?; \
  cat $(3)/verdict.log; [ $$checked -eq 0 ] && grep -q '^ANTENNA PASS$$' $(3)/verdict.log

.PHONY: antenna-strict antenna-strict-bad
antenna-strict: $(ANTENNA_DIR)/strict.drc
	@echo "strict antenna deck on $(ANTENNA_GDS) ($(ANTENNA_TOPCELL))"
	@$(call antenna_run,$(ANTENNA_GDS),$(ANTENNA_TOPCELL),$(ANTENNA_DIR)/$(ANTENNA_TOPCELL),$(ANTENNA_TIMEOUT))

# Four gates with Metal1 wires at ratios of 600, 400 (driver joined only on Metal2), 210 and 46: the first
# two must fail by name, the third stand and the fourth not appear. A report without its ratios, a missing
# report and a time-out must fail too.
ANTENNA_BAD = $(ANTENNA_DIR)/bad
antenna-strict-bad: $(ANTENNA_DIR)/strict.drc
	@mkdir -p $(ANTENNA_BAD)
	$(PYTHON) tests/cases/antenna_bad/make_gds.py $(ANTENNA_BAD)/antenna_bad.gds
	@if $(call antenna_run,$(ANTENNA_BAD)/antenna_bad.gds,antenna_bad,$(ANTENNA_BAD)/layout,600); then \
	  echo "bad case: the strict deck passed planted antennas"; exit 1; fi
	@missing=0; verdict=$(ANTENNA_BAD)/layout/verdict.log; \
	for gate in long_wire late_driver; do \
	  grep -q "^FAIL ratio .* $$gate (nmos)$$" $$verdict || { echo "bad case: $$gate not reported"; missing=1; }; \
	done; \
	grep -q "^stands ratio .* near_limit (nmos)$$" $$verdict || { echo "bad case: near_limit not allowed"; missing=1; }; \
	! grep -q short_wire $$verdict || { echo "bad case: short_wire reported"; missing=1; }; \
	grep -q ": 2 over 220, 1 from 200 to 220;" $$verdict || { echo "bad case: wrong count"; missing=1; }; \
	sed '/\[#m1_ratio\]/d' $(ANTENNA_BAD)/layout/antenna.lyrdb > $(ANTENNA_BAD)/no_ratio.lyrdb; \
	$(PYTHON) scripts/antenna_check.py $(ANTENNA_BAD)/no_ratio.lyrdb --topcell antenna_bad > $(ANTENNA_BAD)/no_ratio.log 2>&1 \
	  && { echo "bad case: a report without ratios passed"; missing=1; }; \
	grep -q '^FAIL Ant.b_Metal1: an item without its ratio' $(ANTENNA_BAD)/no_ratio.log \
	  || { echo "bad case: missing ratios not named"; missing=1; }; \
	$(PYTHON) scripts/antenna_check.py $(ANTENNA_BAD)/none.lyrdb --topcell antenna_bad > $(ANTENNA_BAD)/none.log 2>&1 \
	  && { echo "bad case: a missing report passed"; missing=1; }; \
	grep -q '^FAIL no report' $(ANTENNA_BAD)/none.log || { echo "bad case: missing report not named"; missing=1; }; \
	if ( $(call antenna_run,$(ANTENNA_BAD)/antenna_bad.gds,antenna_bad,$(ANTENNA_BAD)/timeout,0.5) ) > /dev/null; then \
	  echo "bad case: a run stopped by its time-out passed"; missing=1; fi; \
	grep -q '^FAIL klayout was stopped by the time-out' $(ANTENNA_BAD)/timeout/verdict.log \
	  || { echo "bad case: time-out not named"; missing=1; }; \
	[ $$missing -eq 0 ] && echo "bad case: every planted fault caught"; exit $$missing
