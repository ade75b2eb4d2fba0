# Balkhash-ETE implementation flow on IHP SG13G2

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export NUM_CORES
PYTHON ?= python3

# RTL: the design files' lists once they exist, else all of rtl/
design_files = $(if $(wildcard designs/$(1).json),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))'),$(wildcard rtl/*.sv rtl/ihp/*.sv))
SLICE_RTL ?= $(call design_files,ete_slice)
TOP_RTL ?= $(call design_files,ete_top)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
ORFS_slice = $(ORFS) DESIGN_CONFIG=flow/ete_slice/config.mk WORK_HOME=build/ete_slice ETE_SLICE_FILES="$(SLICE_RTL)" \
  $(if $(SLICE_WIDTH),SLICE_WIDTH=$(SLICE_WIDTH)) $(if $(SLICE_HEIGHT),SLICE_HEIGHT=$(SLICE_HEIGHT))
# The top reads the slice as its Liberty view. With ete_slice.sv among the sources, slang keeps the slice's
# parameters on the black box, which the view lacks, so that file stays out.
ORFS_top = $(ORFS) DESIGN_CONFIG=flow/ete_top/config.mk WORK_HOME=build/ete_top \
  ETE_TOP_FILES="$(filter-out %/ete_slice.sv,$(TOP_RTL))" \
  SLICE_VIEWS=build/ete_slice/views
SLICE_RESULTS = build/ete_slice/results/ihp-sg13g2/ete_slice/base
TOP_RESULTS = build/ete_top/results/ihp-sg13g2/ete_top/base
# The last repair's variant holds the final database, GDS and views
SLICE_FINAL = build/ete_slice/results/ihp-sg13g2/ete_slice/eco
TOP_FINAL = build/ete_top/results/ihp-sg13g2/ete_top/eco

# Run-time copy of the SRAM views for the flow. The kit states the read data's max_capacitance in the wrong
# unit (6.4e-14 for 0.064 pF). The flow also keeps a margin at the SRAM pins: routed nets there came out up to
# 50% over the capacitance and 4% over the slew that repair had seen (read data at 95 fF against 64 fF, an
# address input at 0.619 ns against 0.595 ns, run slice-24). So the copy states 0.040 pF and 85% of each
# transition limit. Sign-off reads the kit's own views; flat timing reads these, whose delays are the kit's.
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_VIEWS = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,build/kit/$(SRAM)_$(corner).lib)
build/kit/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	perl -pe 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.040/; \
	  s/(\bmax_transition\s*:\s*)"?([0-9.]+)"?/sprintf("%s%.4f", $$1, $$2 * 0.85)/e' $< > $@

# Stage inputs
COMMON = flow/common/tracks.tcl flow/common/fastroute.tcl flow/common/tapcell.tcl flow/common/layer_rc.tcl
slice_synth = $(SLICE_RTL) flow/ete_slice/config.mk sdc/ete_slice_flow.sdc sdc/ete_slice_ports.tcl
slice_floorplan = $(COMMON) flow/common/scan_replace.tcl $(filter-out %/targets.tcl,$(wildcard flow/ete_slice/*.tcl))
slice_place = flow/common/scan_stitch.tcl flow/common/ties.tcl flow/common/resize.tcl flow/common/place.tcl
slice_cts = flow/common/cts.tcl flow/common/clock_sizes.tcl flow/common/hold_ports.tcl flow/common/macro_clock.tcl
slice_grt = flow/common/fastroute.tcl flow/common/route.tcl flow/common/grt_repair.tcl
slice_route =
slice_eco = flow/common/eco.tcl flow/common/extract.tcl flow/common/antenna_split.tcl
slice_final =
slice_views = flow/common/abstract.tcl flow/common/extract.tcl
top_synth = $(TOP_RTL) flow/ete_top/config.mk sdc/ete_top_flow.sdc sdc/ete_top_ports.tcl build/ete_slice/stamps/views.done
top_floorplan = $(COMMON) flow/common/scan_replace.tcl \
  $(filter-out %/targets.tcl %/eco_clock_balance.tcl,$(wildcard flow/ete_top/*.tcl))
top_place = flow/common/scan_stitch.tcl flow/common/ties.tcl flow/common/resize.tcl flow/common/place.tcl
top_cts = flow/common/cts.tcl flow/common/clock_sizes.tcl flow/common/hold_ports.tcl flow/common/macro_clock.tcl
top_grt = flow/common/fastroute.tcl flow/common/route.tcl flow/common/grt_repair.tcl
top_route =
top_eco = flow/common/eco.tcl flow/common/extract.tcl flow/common/antenna_split.tcl flow/ete_top/eco_clock_balance.tcl
top_final =

.PHONY: FORCE
FORCE:

# A stage runs again when the hash of its inputs changes, not when their dates do
build/%.inputs: FORCE
	@STAMP_SETTINGS="$(SLICE_WIDTH) $(SLICE_HEIGHT) $(TOP_WIDTH)" scripts/stamp.sh $@ \
	  $($(subst ete_,,$(firstword $(subst /, ,$*)))_$(notdir $*))

define stages
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-timing $(1)-check
$(1)-synth: build/ete_$(1)/stamps/synth.done
$(1)-floorplan: build/ete_$(1)/stamps/floorplan.done
$(1)-place: build/ete_$(1)/stamps/place.done

build/ete_$(1)/stamps/synth.done: build/ete_$(1)/stamps/synth.inputs $(SRAM_VIEWS)
	$$(ORFS_$(1)) do-yosys-canonicalize do-yosys do-1_synth
	$$(ORFS_$(1)) run RUN_SCRIPT=flow/common/cell_count.tcl RUN_LOG_NAME_STEM=1_cell_count
	touch $$@

build/ete_$(1)/stamps/floorplan.done: build/ete_$(1)/stamps/floorplan.inputs build/ete_$(1)/stamps/synth.done
	$$(ORFS_$(1)) do-floorplan
	touch $$@

build/ete_$(1)/stamps/place.done: build/ete_$(1)/stamps/place.inputs build/ete_$(1)/stamps/floorplan.done
	$$(ORFS_$(1)) do-place
	touch $$@

# Clock tree, global route, detailed route with filler cells, the last repair, then the final report and GDS
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final
$(1)-cts: build/ete_$(1)/stamps/cts.done
$(1)-grt: build/ete_$(1)/stamps/grt.done
$(1)-route: build/ete_$(1)/stamps/route.done
$(1)-eco: build/ete_$(1)/stamps/eco.done
$(1)-final: build/ete_$(1)/stamps/final.done

build/ete_$(1)/stamps/cts.done: build/ete_$(1)/stamps/cts.inputs build/ete_$(1)/stamps/place.done
	$$(ORFS_$(1)) do-cts
	touch $$@

build/ete_$(1)/stamps/grt.done: build/ete_$(1)/stamps/grt.inputs build/ete_$(1)/stamps/cts.done
	$$(ORFS_$(1)) do-5_1_grt
	touch $$@

# Detailed routing stops after 30 iterations: the slice converged by the 21st, and two spacing faults beside a
# clock net's wider spacing once held it to the end of the stock 64 for over half an hour
ROUTE_LIMIT = DETAILED_ROUTE_END_ITERATION=30
build/ete_$(1)/stamps/route.done: build/ete_$(1)/stamps/route.inputs build/ete_$(1)/stamps/grt.done
	$$(ORFS_$(1)) $$(ROUTE_LIMIT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $$@

# The top's last repair takes a second round on its own routed result where that misses setup or hold
ECO_ROUNDS_top = 2
# The last repair on extracted parasitics reads the routed database and writes it, repaired and routed again
# along its global routes, as the routed database of the variant "eco"; the final stage works on the variant
build/ete_$(1)/stamps/eco.done: build/ete_$(1)/stamps/eco.inputs build/ete_$(1)/stamps/route.done
	rm -rf $$($(shell echo $(1) | tr a-z A-Z)_FINAL)
	$$(ORFS_$(1)) $$(ROUTE_LIMIT) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$$(if $$(filter 2,$$(ECO_ROUNDS_$(1))),$$(ORFS_$(1)) $$(ROUTE_LIMIT) FLOW_VARIANT=eco ECO_ROUND=2 run \
	  RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=5_5_eco2)
	touch $$@

build/ete_$(1)/stamps/final.done: build/ete_$(1)/stamps/final.inputs build/ete_$(1)/stamps/eco.done
	$$(ORFS_$(1)) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$$(ORFS_$(1)) FLOW_VARIANT=eco $$(gds_$(1)) do-gds
	touch $$@

# Cell counts and standard-cell area of one stage's database
COUNT_STAGE ?= 3_place
.PHONY: $(1)-count
$(1)-count:
	$$(ORFS_$(1)) run RUN_SCRIPT=flow/common/cell_count.tcl RUN_LOG_NAME_STEM=$$(COUNT_STAGE)_cell_count \
	  COUNT_STAGE=$$(COUNT_STAGE)

# Cells of one stage's database by class (logic, registers, ties, clock tree, hold, repair and port buffers)
.PHONY: $(1)-cells
$(1)-cells:
	$$(ORFS_$(1)) run RUN_SCRIPT=flow/common/cell_classes.tcl RUN_LOG_NAME_STEM=$$(COUNT_STAGE)_cell_classes \
	  COUNT_STAGE=$$(COUNT_STAGE)

# Timing of one stage's database in every sign-off mode (TIMING_STAGE: 3_place, 4_cts, 5_1_grt, 6_final)
TIMING_STAGE ?= 3_place
$(1)-timing:
	for mode in func shift; do \
	  $$(ORFS_$(1)) $$(if $$(filter 6_final,$$(TIMING_STAGE)),FLOW_VARIANT=eco) run RUN_SCRIPT=flow/common/report_timing.tcl \
	    RUN_LOG_NAME_STEM=$$(TIMING_STAGE)_timing_$$$$mode \
	    TIMING_MODE=$$$$mode TIMING_STAGE=$$(TIMING_STAGE) || exit 1; \
	done

$(1)-check: $(1)-place
	$$(ORFS_$(1)) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan \
	  CHECK_TARGETS=flow/ete_$(1)/targets.tcl CHECK_ODB=$$($(shell echo $(1) | tr a-z A-Z)_RESULTS)/3_place.odb
endef
# The top's GDS takes the routed slice's
gds_slice =
gds_top = ADDITIONAL_GDS="$(FLOW_HOME)/platforms/ihp-sg13g2/gds/$(SRAM).gds $(SLICE_FINAL)/6_final.gds"
build/ete_top/stamps/final.done: build/ete_slice/stamps/final.done
$(eval $(call stages,slice))
$(eval $(call stages,top))

# Layout pictures for the run records (PICTURE_STAGE: 3_place, 6_final)
PICTURE_STAGE ?= 3_place
KIT_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
picture_lefs = $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(KIT_LEF)/$(SRAM).lef
.PHONY: slice-picture top-picture
slice-picture top-picture: %-picture:
	echo "read_db $($(shell echo $* | tr a-z A-Z)_$(if $(filter 6_final,$(PICTURE_STAGE)),FINAL,RESULTS))/$(PICTURE_STAGE).odb; \
	  write_def build/ete_$*/$(PICTURE_STAGE).def" | \
	  openroad -no_init -no_splash -exit
	klayout -zz -r scripts/layout_image.py -rd def=build/ete_$*/$(PICTURE_STAGE).def -rd png=runs/ete_$*_$(PICTURE_STAGE).png \
	  -rd width=$(if $(filter top,$*),1400,700) \
	  -rd lefs="$(picture_lefs) $(if $(filter top,$*),build/ete_slice/views/ete_slice.lef)"

# Slice views for the top, one session per corner, from the routed slice. SLICE_VIEW_STAGE=3_place or 4_cts
# gives views for an early top, and CI's early check of the top takes placed ones, since it needs only the
# ports.
SLICE_VIEW_STAGE ?= $(if $(filter ci ci-early,$(MAKECMDGOALS)),3_place,6_final)
view_source = $(or $(if $(filter 3_place,$(SLICE_VIEW_STAGE)),place),$(if $(filter 4_cts,$(SLICE_VIEW_STAGE)),cts),final)
.PHONY: slice-views
slice-views: build/ete_slice/stamps/views.done

# The top's synthesis reads the slice's views, so they are built before its inputs are hashed
build/ete_top/stamps/synth.inputs: build/ete_slice/stamps/views.done
build/ete_slice/stamps/view_stage: FORCE
	@STAMP_SETTINGS="$(SLICE_VIEW_STAGE)" scripts/stamp.sh $@
build/ete_slice/stamps/views.done: build/ete_slice/stamps/views.inputs build/ete_slice/stamps/view_stage \
  build/ete_slice/stamps/$(view_source).done
	mkdir -p build/ete_slice/views
	for corner in slow typ fast; do \
	  $(ORFS_slice) $(if $(filter 6_final,$(SLICE_VIEW_STAGE)),FLOW_VARIANT=eco) run RUN_SCRIPT=flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=$(SLICE_VIEW_STAGE)_abstract_$$corner \
	    VIEW_CORNER=$$corner VIEW_STAGE=$(SLICE_VIEW_STAGE) VIEW_DIR=build/ete_slice/views || exit 1; \
	done
	sha256sum build/ete_slice/views/*.lib build/ete_slice/views/*.lef > $@

# IR-drop feed points of the top, where the assumed TopMetal2 straps cross its TopMetal1 straps
.PHONY: power-sources
power-sources:
	openroad -python -no_splash -exit scripts/power_sources.py $(TOP_RESULTS)/2_floorplan.odb signoff/ete_top.toml

# Power by group on a sign-off run's inputs (POWER_DIR holds its ete_slice and ete_top folders). The top's
# table adds the slice's, once for each slice, as sign-off does.
POWER_DIR ?= $(SIGNOFF_OUT)
.PHONY: slice-power top-power
top-power: slice-power
slice-power top-power: %-power:
	mkdir -p build/power
	POWER_SIGNOFF=$(POWER_DIR)/ete_$* POWER_DESIGN=ete_$* POWER_TABLE=build/power/ete_$* \
	  POWER_LIBERTY=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  POWER_SLICE_TABLE=build/power/ete_slice.tsv \
	  openroad -no_init -no_splash -threads 4 -exit flow/common/power_breakdown.tcl

# Floorplan check against a known bad case: the check must fail and name every fault
.PHONY: check-floorplan-bad
check-floorplan-bad:
	tests/cases/floorplan_bad/run.sh

# Continuous integration (README): the function checks of both levels, the slice testbench, the slice through global placement
# with its floorplan check, and sign-off's early checks on the placed slice and the synthesized top
SIGNOFF_JOBS ?= 6
.PHONY: ci ci-function ci-flow ci-early
ci:
	scripts/ci.sh

ci-function:
	signoff lock
	signoff run signoff/ete_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/ete_slice-function
	signoff run signoff/ete_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/ete_top-function

ci-flow: slice-check slice-timing check-floorplan-bad

ci-early: slice-place top-synth
	signoff run signoff/ete_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out build/ci/ete_slice-early
	signoff run signoff/ete_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/ci/ete_top-early

# Testbench of the top level
include tb/bench.mk
include tests/fourstate/fourstate.mk
include tests/scan/scan.mk
include flow/sky130/sky130.mk
include scripts/own_checks.mk
include scripts/antenna.mk
include scripts/views.mk
