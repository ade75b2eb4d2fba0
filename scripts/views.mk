# Hand-off views of both levels from their final databases

VIEWS_OUT ?= build/views
VIEWS_SLICE_FINAL ?= $(SLICE_FINAL)
VIEWS_TOP_FINAL ?= $(TOP_FINAL)
VIEWS_KIT ?= build/kit
VIEWS_THREADS ?= 2
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift

views_platform = $(FLOW_HOME)/platforms/ihp-sg13g2
views_sram_slow = slow_1p08V_125C
views_sram_typ = typ_1p20V_25C
views_sram_fast = fast_1p32V_m55C
views_cells_slow = sg13g2_stdcell_slow_1p08V_125C
views_cells_typ = sg13g2_stdcell_typ_1p20V_25C
views_cells_fast = sg13g2_stdcell_fast_1p32V_m40C
views_kit_libs = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_KIT)/$(SRAM)_$(views_sram_$(corner)).lib)
views_libs_slice = $(views_platform)/lib/$(views_cells_$(1)).lib $(VIEWS_KIT)/$(SRAM)_$(views_sram_$(1)).lib
views_libs_top = $(call views_libs_slice,$(1)) $(VIEWS_OUT)/ete_slice/ete_slice_$(1).lib
views_final_slice = $(VIEWS_SLICE_FINAL)
views_final_top = $(VIEWS_TOP_FINAL)

# Antenna values of the abstracts come from the cells' own LEF; the top's slices from the slice's abstract
views_cell_lefs_slice = $(views_platform)/lef/sg13g2_stdcell.lef $(views_platform)/lef/$(SRAM).lef
views_cell_lefs_top = $(views_cell_lefs_slice) $(VIEWS_OUT)/ete_slice/ete_slice.lef
# The APB ignores address bits 1:0 (interface specification, APB), so these pins reach no gate
views_unread_slice =
views_unread_top = apb_paddr[0] apb_paddr[1]

views_filter = grep -v 'ORD-0039\|swig/python detected'

views_work = $(VIEWS_OUT)/work/ete_$(1)
views_results = $(VIEWS_OUT)/work/ete_$(1)/results/ihp-sg13g2/ete_$(1)/views
views_orfs = $(ORFS) DESIGN_CONFIG=flow/ete_$(1)/config.mk WORK_HOME=$(call views_work,$(1)) FLOW_VARIANT=views \
  NUM_CORES=$(VIEWS_THREADS) KIT_VIEWS=$(VIEWS_KIT) SLICE_VIEWS=$(VIEWS_OUT)/ete_slice
views_files = $(addprefix $(VIEWS_OUT)/ete_$(1)/,ete_$(1).gds ete_$(1).lef ete_$(1).v ete_$(1)_pg.v \
  $(foreach corner,$(VIEWS_CORNERS),ete_$(1)_$(corner).lib ete_$(1)_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),ete_$(1)_$(mode).sdc reports/ete_$(1)_$(mode).check))

# Read-back check: design, mode, netlist, SDC, parasitics folder, expected slacks, level, log
views_check = VIEW_DESIGN=$(1) VIEW_MODE=$(2) VIEW_NETLIST=$(3) VIEW_SDC=$(4) VIEW_SPEF_DIR=$(5) VIEW_REPORT=$(6) \
  VIEW_LIBS_SLOW="$(call views_libs_$(7),slow)" VIEW_LIBS_TYP="$(call views_libs_$(7),typ)" \
  VIEW_LIBS_FAST="$(call views_libs_$(7),fast)" \
  sta -no_splash -threads $(VIEWS_THREADS) -exit flow/common/views_check.tcl > $(8) 2>&1; status=$$?; \
  grep '^FAIL\|^VIEWS CHECK' $(8); grep -q '^VIEWS CHECK PASS' $(8) && [ $$status -eq 0 ]

# GDS and the abstract with antenna values
define views_level
$(VIEWS_OUT)/ete_$(1)/ete_$(1).gds: $(views_final_$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_OUT)/ete_$(1)/ete_$(1).lef: SHELL := /bin/bash
$(VIEWS_OUT)/ete_$(1)/ete_$(1).lef: $(call views_work,$(1))/abstract/ete_$(1).lef $(views_final_$(1))/6_final.odb \
  scripts/views_antenna.py $(views_cell_lefs_$(1))
	set -o pipefail; openroad -python -no_splash -exit scripts/views_antenna.py --odb $(views_final_$(1))/6_final.odb \
	  --abstract $$< --out $$@ --tech $(views_platform)/lef/sg13g2_tech.lef \
	  $(foreach lef,$(views_cell_lefs_$(1)),--lef $(lef)) --unread $(foreach pin,$(views_unread_$(1)),'$(pin)') \
	  2>&1 | $(views_filter)
endef

# Liberty of one corner in a session of its own, the parasitics extracted in it and, at the slow corner, the
# abstract without antenna values
define views_corner
$(VIEWS_OUT)/ete_$(1)/ete_$(1)_$(2).lib $(VIEWS_OUT)/ete_$(1)/ete_$(1)_$(2).spef \
  $(if $(filter slow,$(2)),$(call views_work,$(1))/abstract/ete_$(1).lef) &: \
  $(views_final_$(1))/6_final.odb flow/common/abstract.tcl flow/common/extract.tcl sdc/ete_$(1)_flow.sdc \
  sdc/ete_$(1)_ports.tcl $(call views_libs_$(1),$(2))
	mkdir -p $(VIEWS_OUT)/ete_$(1)/reports $(call views_work,$(1))/abstract $(call views_results,$(1))
	ln -sf $(abspath $(views_final_$(1)))/6_final.odb $(call views_results,$(1))/6_final.odb
	$(call views_orfs,$(1)) run RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(2) \
	  VIEW_CORNER=$(2) VIEW_STAGE=6_final VIEW_DIR=$(call views_work,$(1))/abstract \
	  > $(call views_work,$(1))/abstract_$(2).log 2>&1 \
	  || (tail -20 $(call views_work,$(1))/abstract_$(2).log; exit 1)
	mv $(call views_work,$(1))/abstract/ete_$(1)_$(2).lib $(VIEWS_OUT)/ete_$(1)/
	mv $(call views_results,$(1))/6_final_view_$(2).spef $(VIEWS_OUT)/ete_$(1)/ete_$(1)_$(2).spef
	mv $(call views_work,$(1))/abstract/ete_$(1)_$(2)_latency.rpt $(VIEWS_OUT)/ete_$(1)/reports/
endef

# Standalone SDC, port slacks and clock insertion delays of one mode at every corner, the netlists with the
# functional mode, and the views read back on their own
define views_mode
$(VIEWS_OUT)/ete_$(1)/ete_$(1)_$(2).sdc $(VIEWS_OUT)/ete_$(1)/reports/ete_$(1)_$(2).timing \
  $(if $(filter func,$(2)),$(VIEWS_OUT)/ete_$(1)/ete_$(1).v $(VIEWS_OUT)/ete_$(1)/ete_$(1)_pg.v) &: \
  $(views_final_$(1))/6_final.odb flow/common/views.tcl sdc/ete_$(1)_$(2).sdc sdc/ete_$(1)_ports.tcl \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/ete_$(1)/ete_$(1)_$(corner).spef $(call views_libs_$(1),$(corner)))
	mkdir -p $(VIEWS_OUT)/ete_$(1)/reports
	$(call views_orfs,$(1)) run RUN_SCRIPT=flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(2) \
	  VIEW_MODE=$(2) VIEW_ODB=$(views_final_$(1))/6_final.odb VIEW_DIR=$(VIEWS_OUT)/ete_$(1) \
	  VIEW_REPORT=$(VIEWS_OUT)/ete_$(1)/reports/ete_$(1)_$(2).timing \
	  > $(call views_work,$(1))/views_$(2).log 2>&1 \
	  || (tail -20 $(call views_work,$(1))/views_$(2).log; exit 1)

$(VIEWS_OUT)/ete_$(1)/reports/ete_$(1)_$(2).check: SHELL := /bin/bash
$(VIEWS_OUT)/ete_$(1)/reports/ete_$(1)_$(2).check: $(VIEWS_OUT)/ete_$(1)/ete_$(1).v \
  $(VIEWS_OUT)/ete_$(1)/ete_$(1)_$(2).sdc $(VIEWS_OUT)/ete_$(1)/reports/ete_$(1)_$(2).timing flow/common/views_check.tcl
	$$(call views_check,ete_$(1),$(2),$(VIEWS_OUT)/ete_$(1)/ete_$(1).v,$(VIEWS_OUT)/ete_$(1)/ete_$(1)_$(2).sdc,$(VIEWS_OUT)/ete_$(1),$(VIEWS_OUT)/ete_$(1)/reports/ete_$(1)_$(2).timing,$(1),$$@.log)
	mv $$@.log $$@
endef

$(foreach level,slice top,$(eval $(call views_level,$(level))) \
  $(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(level),$(corner)))) \
  $(foreach mode,$(VIEWS_MODES),$(eval $(call views_mode,$(level),$(mode)))))

.PHONY: views views-summary views-bad
views: $(call views_files,slice) $(call views_files,top)
	$(PYTHON) scripts/views_summary.py $(VIEWS_OUT)

views-summary:
	$(PYTHON) scripts/views_summary.py $(VIEWS_OUT)

# Bad cases: an abstract whose pins reach nothing, lack a driver or are missing from the database, and an SDC
# that sources the sign-off helper. Each check must fail and name its fault.
VIEWS_BAD = $(VIEWS_OUT)/bad
VIEWS_BAD_CASE = tests/cases/views_bad
views-bad: SHELL := /bin/bash
views-bad: $(views_kit_libs)
	@mkdir -p $(VIEWS_BAD)
	VIEW_PLATFORM=$(views_platform) VIEW_BAD_DIR=$(VIEWS_BAD) \
	  openroad -no_splash -exit $(VIEWS_BAD_CASE)/build.tcl > $(VIEWS_BAD)/build.log 2>&1 \
	  || (cat $(VIEWS_BAD)/build.log; echo "bad case: database not built"; exit 1)
	@set -o pipefail; if openroad -python -no_splash -exit scripts/views_antenna.py --odb $(VIEWS_BAD)/views_bad.odb \
	  --abstract $(VIEWS_BAD_CASE)/views_bad.lef --out $(VIEWS_BAD)/views_bad.lef \
	  --tech $(views_platform)/lef/sg13g2_tech.lef --lef $(views_platform)/lef/sg13g2_stdcell.lef \
	  --unread unread 2>&1 | $(views_filter) > $(VIEWS_BAD)/antenna.log; then \
	  cat $(VIEWS_BAD)/antenna.log; echo "bad case: the antenna step passed"; exit 1; fi
	@cat $(VIEWS_BAD)/antenna.log; missing=0; \
	for fault in 'spare: input whose net reaches no gate area' 'loose_out: output whose net reaches no diffusion area' \
	  'ghost: pin of the abstract without a port' 'dangling: signal port of the database missing'; do \
	  grep -q "^FAIL antenna: $$fault" $(VIEWS_BAD)/antenna.log || { echo "bad case: no fault '$$fault'"; missing=1; }; \
	done; \
	grep -q '^FAIL antenna: \(clk\|data_in\|data_out\|unread\):' $(VIEWS_BAD)/antenna.log \
	  && { echo "bad case: a good pin was faulted"; missing=1; }; \
	[ -e $(VIEWS_BAD)/views_bad.lef ] && { echo "bad case: the abstract was written"; missing=1; }; \
	[ $$missing -eq 0 ] && echo "bad case: every antenna fault caught"; exit $$missing
	@if $(call views_check,views_bad,func,$(VIEWS_BAD_CASE)/views_bad.v,$(VIEWS_BAD_CASE)/views_bad.sdc,$(VIEWS_BAD),/dev/null,slice,$(VIEWS_BAD)/check.log); then \
	  echo "bad case: the read-back check passed"; exit 1; fi
	@grep -q '^FAIL sdc: views_bad.sdc does not stand alone: .*sources /opt/signoff/sdc.tcl' $(VIEWS_BAD)/check.log \
	  && echo "bad case: the sourcing SDC caught" || { echo "bad case: the check failed for another reason"; exit 1; }
