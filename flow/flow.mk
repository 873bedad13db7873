# Physical flow: synthesis in OpenROAD-flow-scripts, then our own OpenROAD stages.
# Each stage keeps a stamp of its inputs' content and runs again only when that changes.
THREADS ?= 4
# Every clock gate but ICGx4_ASAP7_75t_L, the register files' gate, which the RTL instantiates
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx1* ICGx2* ICGx3* ICGx4DC* ICGx4_ASAP7_75t_R ICGx4_ASAP7_75t_SL ICGx5* ICGx6* ICGx8* DFFHQx4*
RTL_FILES := $(sort $(wildcard rtl/*.sv))
STAGE_COMMON := flow/stages/level.tcl flow/stages/setup.tcl scripts/run_stage.sh

.PHONY: FORCE
FORCE:

# Synthesis of level $(1)
define flow_synth
build/$(1)/synth.sum: FORCE
	@scripts/stamp.sh $$@ --text "$(FLOW_DONT_USE)" $(RTL_FILES) $(wildcard flow/$(1)/config.mk flow/$(1)/canonicalize.tcl)

build/$(1)/synth/$(1).v: build/$(1)/synth.sum
	@rm -rf build/$(1)/orfs build/$(1)/synth
	@mkdir -p build/$(1)/synth build/$(1)/logs
	@echo "$(1) synthesis"
	@SIGNOFF_MODE=flow $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    PROJECT_DIR=$(CURDIR) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)/orfs \
	    NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	    do-yosys-canonicalize do-yosys > build/$(1)/logs/synth.log 2>&1 \
	    || { tail -n 30 build/$(1)/logs/synth.log; exit 1; }
	@cp build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/synth/stat.txt
	@cp build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@

.PHONY: synth-$(1)
synth-$(1): build/$(1)/synth/$(1).v
endef

# Stage $(2) of level $(1), after stage $(3) whose output is $(4). $(5) lists more inputs
# and $(6) the stages of other levels that it reads.
define flow_stage
build/$(1)/$(2).sum: build/$(1)/$(3).sum $(6) FORCE
	@scripts/stamp.sh $$@ build/$(1)/$(3).sum $(call stage_script,$(1),$(2)) flow/$(1)/settings.tcl $(STAGE_COMMON) $(5)

build/$(1)/$(2).odb: build/$(1)/$(2).sum | $(4)
	@THREADS=$(THREADS) scripts/run_stage.sh $(1) $(2) $(call stage_script,$(1),$(2))

.PHONY: $(2)-$(1)
$(2)-$(1): build/$(1)/$(2).odb
endef

# A level's own stage script, else the shared one
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/stages/$(2).tcl)

# Placed timing in each sign-off mode
define flow_report
build/$(1)/reports/place_modes.txt: build/$(1)/place.odb flow/stages/report.tcl flow/$(1)/$(1).sdc
	@for mode in func bist shift; do \
	    SIGNOFF_MODE=$$$$mode THREADS=$(THREADS) scripts/run_stage.sh $(1) report_$$$$mode flow/stages/report.tcl || exit 1; \
	done
	@for mode in func bist shift; do echo "$$$$mode"; head -n 4 build/$(1)/reports/place_$$$$mode.rpt; done > $$@

.PHONY: report-$(1)
report-$(1): build/$(1)/reports/place_modes.txt
	@cat $$<
endef

$(foreach level,dir_bank dir_tracker dir_slice,$(eval $(call flow_synth,$(level))))

# Partitions
$(eval $(call flow_stage,dir_bank,floorplan,synth,build/dir_bank/synth/dir_bank.v,flow/stages/outline.tcl))
$(eval $(call flow_stage,dir_bank,pins,floorplan,build/dir_bank/floorplan.odb,flow/stages/pin_rows.tcl))
$(eval $(call flow_stage,dir_tracker,floorplan,synth,build/dir_tracker/synth/dir_tracker.v,flow/stages/outline.tcl))
$(eval $(call flow_stage,dir_tracker,pins,floorplan,build/dir_tracker/floorplan.odb,flow/stages/pin_rows.tcl build/dir_bank/pins.txt,build/dir_bank/pins.odb))
build/dir_bank/pins.txt: build/dir_bank/pins.odb

$(foreach level,dir_bank dir_tracker,$(eval $(call flow_stage,$(level),grid,pins,build/$(level)/pins.odb,)))
$(foreach level,dir_bank dir_tracker,$(eval $(call flow_stage,$(level),scan,grid,build/$(level)/grid.odb,)))
$(foreach level,dir_bank dir_tracker,$(eval $(call flow_stage,$(level),global,scan,build/$(level)/scan.odb,flow/$(level)/$(level).sdc flow/stages/stitch.tcl)))
$(foreach level,dir_bank dir_tracker,$(eval $(call flow_stage,$(level),place,global,build/$(level)/global.odb,flow/$(level)/$(level).sdc flow/stages/place_checks.tcl)))
$(foreach level,dir_bank dir_tracker,$(eval $(call flow_report,$(level))))

# Clock tree, global route with repair, detailed route and fill, slew repair (drv) and setup
# repair (eco) on the extracted routed database, then the GDS
$(foreach level,dir_bank dir_tracker,$(eval $(call flow_stage,$(level),cts,place,build/$(level)/place.odb,flow/$(level)/$(level).sdc flow/stages/macro_clocks.tcl)))
$(foreach level,dir_bank dir_tracker,$(eval $(call flow_stage,$(level),groute,cts,build/$(level)/cts.odb,flow/$(level)/$(level).sdc)))
$(foreach level,dir_bank dir_tracker,$(eval $(call flow_stage,$(level),route,groute,build/$(level)/groute.odb,flow/$(level)/$(level).sdc)))
$(foreach level,dir_bank dir_tracker,$(eval $(call flow_stage,$(level),drv,route,build/$(level)/route.odb,flow/$(level)/$(level).sdc)))
$(foreach level,dir_bank dir_tracker,$(eval $(call flow_stage,$(level),eco,drv,build/$(level)/drv.odb,flow/$(level)/$(level).sdc)))

define flow_gds
build/$(1)/final.gds: build/$(1)/eco.odb scripts/gds.sh $(2)
	@scripts/gds.sh $(1) build/$(1)/eco.def $$@ $(2)

.PHONY: gds-$(1)
gds-$(1): build/$(1)/final.gds
endef
$(eval $(call flow_gds,dir_bank,))
$(eval $(call flow_gds,dir_tracker,))

# Floorplan and scan targets on the placed levels
define flow_check
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): build/$(1)/place.odb
	@LEVEL=$(1) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > build/$(1)/reports/check_floorplan.txt 2>&1 \
	    || { grep -E '^FAIL|checks failed|Error' build/$(1)/reports/check_floorplan.txt; exit 1; }
	@tail -n 1 build/$(1)/reports/check_floorplan.txt
endef
$(foreach level,dir_bank dir_tracker dir_slice,$(eval $(call flow_check,$(level))))

# The checker must reject a bank with one fault of each kind
.PHONY: check-floorplan-faults
check-floorplan-faults: build/dir_bank/place.odb
	@openroad -no_init -no_splash -exit tests/cases/floorplan_faults.tcl > build/dir_bank/logs/faults.log 2>&1
	@if LEVEL=dir_bank PLACED=build/dir_bank/faults.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	    > build/dir_bank/reports/check_faults.txt 2>&1; then echo "the checker passed a faulty bank"; exit 1; fi
	@for item in orientation keepout pins/sides pins/order scan/chains; do \
	    grep -q "^FAIL $$item" build/dir_bank/reports/check_faults.txt || { echo "the checker missed the $$item fault"; exit 1; }; \
	done
	@echo "the checker rejects each injected fault"

.PHONY: check-floorplan
check-floorplan: check-floorplan-dir_bank check-floorplan-faults

# Abstracts of the routed partitions for the top
define flow_abstract
build/$(1)/abstract.sum: build/$(1)/eco.sum FORCE
	@scripts/stamp.sh $$@ build/$(1)/eco.sum flow/stages/abstract.tcl $(STAGE_COMMON)

build/$(1)/abstract/$(1).lef: build/$(1)/abstract.sum | build/$(1)/eco.odb
	@CORNER=fast THREADS=$(THREADS) scripts/run_stage.sh $(1) abstract_fast flow/stages/abstract.tcl
	@CORNER=typical THREADS=$(THREADS) scripts/run_stage.sh $(1) abstract_typical flow/stages/abstract.tcl
	@CORNER=slow THREADS=$(THREADS) scripts/run_stage.sh $(1) abstract_slow flow/stages/abstract.tcl

.PHONY: abstract-$(1)
abstract-$(1): build/$(1)/abstract/$(1).lef
endef
$(foreach level,dir_bank dir_tracker,$(eval $(call flow_abstract,$(level))))

# Layout pictures of the routed levels
define flow_image
runs/$(1).png: build/$(1)/eco.odb flow/stages/image.tcl scripts/layout_image.py
	@THREADS=1 scripts/run_stage.sh $(1) image flow/stages/image.tcl
	@klayout -zz -rd def_file=build/$(1)/image.def -rd lefs="$$$$(cat build/$(1)/place_lefs.txt)" \
	    -rd png=$$@ -rd width=$(2) -rd height=$(3) -r scripts/layout_image.py

.PHONY: image-$(1)
image-$(1): runs/$(1).png
endef
$(eval $(call flow_image,dir_bank,800,800))
$(eval $(call flow_image,dir_tracker,600,1100))
$(eval $(call flow_image,dir_slice,1000,900))

# The top, on the placed partitions' abstracts
PARTITION_ABSTRACTS := build/dir_bank/abstract/dir_bank.lef build/dir_tracker/abstract/dir_tracker.lef
$(eval $(call flow_stage,dir_slice,floorplan,synth,build/dir_slice/synth/dir_slice.v,build/dir_bank/abstract.sum build/dir_tracker/abstract.sum,$(PARTITION_ABSTRACTS)))
$(eval $(call flow_stage,dir_slice,pins,floorplan,build/dir_slice/floorplan.odb,flow/stages/pin_rows.tcl))
$(eval $(call flow_stage,dir_slice,grid,pins,build/dir_slice/pins.odb,))
$(eval $(call flow_stage,dir_slice,scan,grid,build/dir_slice/grid.odb,))
$(eval $(call flow_stage,dir_slice,global,scan,build/dir_slice/scan.odb,flow/dir_slice/dir_slice.sdc flow/stages/stitch.tcl))
$(eval $(call flow_stage,dir_slice,place,global,build/dir_slice/global.odb,flow/dir_slice/dir_slice.sdc flow/stages/place_checks.tcl))
$(eval $(call flow_report,dir_slice))
$(eval $(call flow_stage,dir_slice,cts,place,build/dir_slice/place.odb,flow/dir_slice/dir_slice.sdc))
$(eval $(call flow_stage,dir_slice,groute,cts,build/dir_slice/cts.odb,flow/dir_slice/dir_slice.sdc))
$(eval $(call flow_stage,dir_slice,route,groute,build/dir_slice/groute.odb,flow/dir_slice/dir_slice.sdc))
$(eval $(call flow_stage,dir_slice,eco,route,build/dir_slice/route.odb,flow/dir_slice/dir_slice.sdc))
$(eval $(call flow_gds,dir_slice,build/dir_bank/final.gds build/dir_tracker/final.gds))

# Supply feed points of the top for sign-off's IR analysis, from the M9 straps of its final DEF
.PHONY: power-sources
power-sources: build/dir_slice/eco.odb
	@python3 scripts/power_sources.py build/dir_slice/eco.def signoff/dir_slice.power.toml

# Hand-off views of each routed level: GDS, netlist, SPEF and the SDC of each mode, with the
# partitions' LEF and Liberty
define flow_views
build/$(1)/views/$(1).v: build/$(1)/eco.odb flow/stages/views.tcl flow/$(1)/$(1).sdc
	@for view in netlist func bist shift; do \
	    VIEW=$$$$view THREADS=$(THREADS) scripts/run_stage.sh $(1) views_$$$$view flow/stages/views.tcl || exit 1; \
	done

.PHONY: views-$(1)
views-$(1): build/$(1)/views/$(1).v build/$(1)/final.gds
endef
$(foreach level,dir_bank dir_tracker dir_slice,$(eval $(call flow_views,$(level))))

.PHONY: views
views: views-dir_bank views-dir_tracker views-dir_slice abstract-dir_bank abstract-dir_tracker
