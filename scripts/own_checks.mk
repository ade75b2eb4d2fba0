# Flat timing and strip checks across the levels, and the whole sign-off run

OWN_DIR := build/own_checks
SIGNOFF_OUT ?= build/signoff
KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

# Flat timing
# FLAT_SOURCE=signoff reads the final netlists and parasitics that sign-off wrote for each level. Before that,
# FLAT_SOURCE=layout writes them from the databases FLAT_SLICE_ODB and FLAT_TOP_ODB.
FLAT_SOURCE ?= signoff
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_SLICE_ODB ?= $(SLICE_FINAL)/6_final.odb
FLAT_TOP_ODB ?= $(TOP_FINAL)/6_final.odb

flat_libs_slow = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib build/kit/$(SRAM)_slow_1p08V_125C.lib
flat_libs_fast = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib build/kit/$(SRAM)_fast_1p32V_m55C.lib
signoff_corner_slow = slow_1p08V_125C
signoff_corner_fast = fast_1p32V_m40C

ifeq ($(FLAT_SOURCE),signoff)
flat_netlist = $(SIGNOFF_OUT)/ete_$(1)/layout/final.v
flat_spef = $(SIGNOFF_OUT)/ete_$(1)/parasitics/$(signoff_corner_$(2)).spef
flat_notes =
else
flat_netlist = $(OWN_DIR)/views/ete_$(1).v
flat_spef = $(OWN_DIR)/views/ete_$(1)_$(2).spef
flat_notes = $(OWN_DIR)/views/ete_slice.method $(OWN_DIR)/views/ete_top.method
endif

$(OWN_DIR)/views/ete_slice.method: $(FLAT_SLICE_ODB) scripts/flat_views.tcl $(SRAM_VIEWS)
	mkdir -p $(@D)
	VIEW_ODB=$< VIEW_OUT=$(basename $@) VIEW_LIBS="$(flat_libs_slow)" \
	  openroad -no_init -no_splash -threads 1 -exit scripts/flat_views.tcl > $(basename $@).log 2>&1 \
	  || (tail -20 $(basename $@).log; exit 1)

$(OWN_DIR)/views/ete_top.method: $(FLAT_TOP_ODB) scripts/flat_views.tcl $(SRAM_VIEWS)
	mkdir -p $(@D)
	VIEW_ODB=$< VIEW_OUT=$(basename $@) VIEW_LIBS="$(flat_libs_slow) build/ete_slice/views/ete_slice_slow.lib" \
	  openroad -no_init -no_splash -threads 1 -exit scripts/flat_views.tcl > $(basename $@).log 2>&1 \
	  || (tail -20 $(basename $@).log; exit 1)

# One session: mode, corner, slice netlist, log
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(flat_libs_$(2))" FLAT_WORK=$(OWN_DIR)/flat \
  FLAT_SLICE_NETLIST=$(3) FLAT_SLICE_SPEF=$(call flat_spef,slice,$(2)) \
  FLAT_TOP_NETLIST=$(call flat_netlist,top) FLAT_TOP_SPEF=$(call flat_spef,top,$(2)) FLAT_NOTES="$(flat_notes)" \
  timeout 3600 sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(4) 2>&1
flat_summary = grep -E '^(note|parasitics|setup|hold|core_clk|  [a-z_0-9]+ to [a-z_0-9]+:|FLAT (PASS|FAIL))' $(1); \
  grep -q '^FLAT \(PASS\|FAIL\)' $(1) || { echo "FLAT FAIL: no verdict in $(1)"; grep -m3 '^Error' $(1); }

.PHONY: flat-timing flat-timing-bad flat-views
flat-views: $(if $(filter layout,$(FLAT_SOURCE)),$(OWN_DIR)/views/ete_slice.method $(OWN_DIR)/views/ete_top.method)

flat-timing: flat-views $(SRAM_VIEWS)
	@mkdir -p $(OWN_DIR)/flat; status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  $(call flat_session,$(mode),$(corner),$(call flat_netlist,slice),$(OWN_DIR)/flat/$(mode)_$(corner).log) \
	    || status=1; \
	  $(call flat_summary,$(OWN_DIR)/flat/$(mode)_$(corner).log);)) \
	exit $$status

# The first three levels of the slice's clock tree made of delay cells: the fast corner must show hold misses
# from the top into the slices
FLAT_BAD_LOG = $(OWN_DIR)/flat/bad_func_fast.log
flat-timing-bad: flat-views $(SRAM_VIEWS)
	@mkdir -p $(OWN_DIR)/flat
	python3 tests/cases/flat_timing_bad/late_slice_clock.py $(call flat_netlist,slice) $(OWN_DIR)/flat/ete_slice_bad.v
	@if $(call flat_session,func,fast,$(OWN_DIR)/flat/ete_slice_bad.v,$(FLAT_BAD_LOG)); then \
	  $(call flat_summary,$(FLAT_BAD_LOG)); echo "bad case: flat timing passed a late slice clock"; exit 1; fi
	@$(call flat_summary,$(FLAT_BAD_LOG))
	@grep -q '^FLAT FAIL func fast: .*hold slack' $(FLAT_BAD_LOG) && grep -q '^  top to u_slice[0-3]:' $(FLAT_BAD_LOG) \
	  && echo "bad case: hold misses from the top into the slices caught" \
	  || (echo "bad case: flat timing failed without the expected hold misses"; exit 1)

# Strip checks
STRIP_SLICE_ODB ?= $(SLICE_FINAL)/6_final.odb
STRIP_TOP_ODB ?= $(TOP_FINAL)/6_final.odb
STRIP_SLICE_GDS ?= $(SLICE_FINAL)/6_final.gds
STRIP_TOP_GDS ?= $(TOP_FINAL)/6_final.gds
strip_run = STRIP_SLICE_ODB=$(1) STRIP_TOP_ODB=$(2) STRIP_SLICE_GDS=$(3) STRIP_TOP_GDS=$(4) \
  STRIP_LAYER_MAP=$(KIT_DIR)/sg13g2.map openroad -python -no_splash -exit scripts/strip_check.py 2>&1 \
  | grep -v 'ORD-0039\|swig/python detected' > $(5); status=$${PIPESTATUS[0]}; cat $(5); \
  grep -q '^STRIP PASS$$' $(5) && [ $$status -eq 0 ]

.PHONY: strip-check strip-check-bad
strip-check: SHELL := /bin/bash
strip-check:
	@mkdir -p $(OWN_DIR)
	@$(call strip_run,$(STRIP_SLICE_ODB),$(STRIP_TOP_ODB),$(STRIP_SLICE_GDS),$(STRIP_TOP_GDS),$(OWN_DIR)/strip.log)

# The top with its last slice moved east, twice its own core and a TopMetal2 strap in the slice's GDS:
# the check must name each fault
STRIP_BAD = $(OWN_DIR)/strip_bad
strip-check-bad: SHELL := /bin/bash
strip-check-bad:
	@mkdir -p $(STRIP_BAD)
	set -o pipefail; STRIP_TOP_ODB=$(STRIP_TOP_ODB) STRIP_BAD=$(STRIP_BAD) \
	  openroad -python -no_splash -exit tests/cases/strip_bad/make_bad.py 2>&1 | grep -v 'ORD-0039\|swig/python detected'
	@if $(call strip_run,$(STRIP_SLICE_ODB),$(STRIP_BAD)/ete_top.odb,$(STRIP_BAD)/ete_slice.gds,$(STRIP_TOP_GDS),$(STRIP_BAD)/strip.log); then \
	  echo "bad case: the strip check passed"; exit 1; fi
	@missing=0; for check in utilization channels topmetal2; do \
	  grep -q "^FAIL $$check:" $(STRIP_BAD)/strip.log || { echo "bad case: no '$$check' fault reported"; missing=1; }; \
	done; \
	grep -q "^FAIL topmetal2: slice GDS draws" $(STRIP_BAD)/strip.log || { echo "bad case: TopMetal2 strap not seen"; missing=1; }; \
	[ $$missing -eq 0 ] && echo "bad case: every planted fault caught"; exit $$missing

# Sign-off
# Every level is built to GDS and signed off, then the project's own checks run. Items joined by '+' run side by
# side (the top is built while the slice is judged). Every item runs whatever failed before it. An own check
# that fails while signoff/pending lists its name is open, as sign-off's own items are.
SIGNOFF_ITEMS ?= slice-final top-final+signoff-slice signoff-top+antenna-strict+views fourstate scan-shift flat-timing \
  strip-check check-floorplan-bad+fourstate-bad+scan-shift-bad+strip-check-bad+flat-timing-bad+antenna-strict-bad+views-bad \
  port-equiv port-sim
SIGNOFF_LOGS = $(OWN_DIR)/signoff
SIGNOFF_PENDING ?= signoff/pending

.PHONY: signoff signoff-slice signoff-top
signoff-slice:
	signoff run signoff/ete_slice.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ete_slice

signoff-top:
	signoff run signoff/ete_top.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ete_top

signoff_item = log=$(SIGNOFF_LOGS)/$$item.log; \
  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$item > $$log 2>&1; then result=PASS; else result=FAIL; fi; \
  case $$item in signoff-*) \
    verdict=$$(grep -o '^SIGNOFF [A-Z]*' $$log | tail -1); \
    if [ -z "$$verdict" ]; then result=FAIL; elif [ $$result = PASS ]; then result=$${verdict\#SIGNOFF }; fi;; \
  esac; \
  if [ $$result = FAIL ] && grep -q "^$$item[[:space:]]" $(SIGNOFF_PENDING) 2>/dev/null; then result=OPEN; fi; \
  printf '%-20s %-8s %s\n' $$item $$result $$log > $(SIGNOFF_LOGS)/$$item.result

signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/summary $(SIGNOFF_LOGS)/*.result
	@for step in $(SIGNOFF_ITEMS); do \
	  echo "$$(date -u +%H:%M) $$step"; \
	  for item in $$(echo $$step | tr + ' '); do ( $(signoff_item) ) & done; wait; \
	  for item in $$(echo $$step | tr + ' '); do \
	    cat $(SIGNOFF_LOGS)/$$item.result >> $(SIGNOFF_LOGS)/summary 2>/dev/null \
	      || printf '%-20s %-8s %s\n' $$item FAIL "no result" >> $(SIGNOFF_LOGS)/summary; \
	  done; \
	done
	@cat $(SIGNOFF_LOGS)/summary
	@if grep -qv ' PASS \| OPEN ' $(SIGNOFF_LOGS)/summary; then echo "MAKE SIGNOFF FAIL"; exit 1; \
	elif grep -q ' OPEN ' $(SIGNOFF_LOGS)/summary; then echo "MAKE SIGNOFF OPEN"; \
	else echo "MAKE SIGNOFF PASS"; fi
