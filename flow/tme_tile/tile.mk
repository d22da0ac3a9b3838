# ============================================================================
# tile.mk                       Match tile flow targets
# ============================================================================

TILE_BUILD   ?= $(BUILD)/tme_tile
TILE_THREADS ?= 6
TILE_CPUS    ?= 9-14
TILE_RTL     := rtl/tme_pkg.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC     := $(wildcard constraints/tme_tile/*.sdc)
TILE_COMMON  := $(addprefix flow/common/,kit.tcl corners.tcl pins.tcl area.tcl scan_swap.tcl scan_stitch.tcl) \
                flow/tme_tile/setup.tcl

TILE_NETLIST   := $(TILE_BUILD)/synth/tme_tile.v
TILE_FLOORPLAN := $(TILE_BUILD)/floorplan/2_floorplan.odb
TILE_GPL       := $(TILE_BUILD)/place/3_1_gpl.odb
TILE_PLACED    := $(TILE_BUILD)/place/3_place.odb
TILE_CLOCKED   := $(TILE_BUILD)/cts/4_cts.odb
TILE_GRT       := $(TILE_BUILD)/route/5_1_grt.odb
TILE_ROUTED    := $(TILE_BUILD)/route/5_route.odb
TILE_ECO       := $(TILE_BUILD)/eco/5_3_eco.odb
TILE_STRAPS    := $(TILE_BUILD)/route/5_4_straps.odb
TILE_FINAL     := $(TILE_BUILD)/final/tme_tile.odb
TILE_GDS       := $(TILE_BUILD)/final/tme_tile.gds
TILE_VIEWS     := $(TILE_BUILD)/views
TILE_LOGS      := $(TILE_BUILD)/logs

# Pinned only where the CPUs exist, since CI machines may have fewer.
TILE_PIN     := $(shell taskset -c $(TILE_CPUS) true 2>/dev/null && echo taskset -c $(TILE_CPUS))
TILE_RUN      = mkdir -p $(TILE_LOGS) && TILE_BUILD=$(abspath $(TILE_BUILD)) TILE_THREADS=$(TILE_THREADS) \
                $(TILE_PIN)
TILE_OPENROAD = openroad -no_init -exit

.PHONY: tile tile-synth tile-floorplan tile-gpl tile-place tile-cts tile-grt tile-route tile-eco tile-straps tile-final tile-gds \
        tile-views tile-check tile-early tile-image tile-image-routed tile-signoff ci-tile

tile: tile-gds tile-views tile-check

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

tile-synth: $(TILE_NETLIST)
$(STAMPS)/tile-synth.sha: STAMP_FILES = $(TILE_RTL) flow/common/synth.tcl flow/common/kit.tcl
$(TILE_NETLIST): $(STAMPS)/tile-synth.sha
	$(TILE_RUN) env SYNTH_TOP=tme_tile SYNTH_FILES="$(TILE_RTL)" SYNTH_NETLIST=$@ \
	    SYNTH_REPORTS=$(TILE_BUILD)/reports/synth SYNTH_PERIOD=888.889 SYNTH_GATE_MIN=8 \
	    yosys -c flow/common/synth.tcl > $(TILE_LOGS)/1_synth.log 2>&1
	@grep -E "cells$$|Chip area" $(TILE_BUILD)/reports/synth/stat.txt

tile-floorplan: $(TILE_FLOORPLAN)
$(STAMPS)/tile-floorplan.sha: STAMP_FILES = flow/tme_tile/floorplan.tcl flow/tme_tile/pdn.tcl $(TILE_COMMON) $(TILE_SDC)
$(TILE_FLOORPLAN): $(TILE_NETLIST) $(STAMPS)/tile-floorplan.sha
	$(TILE_RUN) $(TILE_OPENROAD) flow/tme_tile/floorplan.tcl > $(TILE_LOGS)/2_floorplan.log 2>&1
	@grep "^floorplan:" $(TILE_LOGS)/2_floorplan.log

tile-gpl: $(TILE_GPL)
$(STAMPS)/tile-gpl.sha: STAMP_FILES = flow/tme_tile/place_global.tcl
$(TILE_GPL): $(TILE_FLOORPLAN) $(STAMPS)/tile-gpl.sha
	$(TILE_RUN) $(TILE_OPENROAD) flow/tme_tile/place_global.tcl > $(TILE_LOGS)/3_1_gpl.log 2>&1
	@grep "^scan stitch:" $(TILE_LOGS)/3_1_gpl.log

tile-place: $(TILE_PLACED)
$(STAMPS)/tile-place.sha: STAMP_FILES = flow/tme_tile/place_detail.tcl
$(TILE_PLACED): $(TILE_GPL) $(STAMPS)/tile-place.sha
	$(TILE_RUN) $(TILE_OPENROAD) flow/tme_tile/place_detail.tcl > $(TILE_LOGS)/3_place.log 2>&1
	@cat $(TILE_BUILD)/reports/place_wns.txt

tile-cts: $(TILE_CLOCKED)
$(STAMPS)/tile-cts.sha: STAMP_FILES = flow/tme_tile/clock.tcl flow/common/stage_report.tcl
$(TILE_CLOCKED): $(TILE_PLACED) $(STAMPS)/tile-cts.sha
	$(TILE_RUN) $(TILE_OPENROAD) flow/tme_tile/clock.tcl > $(TILE_LOGS)/4_cts.log 2>&1
	@cat $(TILE_BUILD)/reports/cts_summary.txt

tile-grt: $(TILE_GRT)
$(STAMPS)/tile-grt.sha: STAMP_FILES = flow/tme_tile/route_global.tcl
$(TILE_GRT): $(TILE_CLOCKED) $(STAMPS)/tile-grt.sha
	$(TILE_RUN) $(TILE_OPENROAD) flow/tme_tile/route_global.tcl > $(TILE_LOGS)/5_1_grt.log 2>&1
	@grep -E "^\[INFO GRT-0(096|097)\]|Total " $(TILE_LOGS)/5_1_grt.log | tail -4
	@cat $(TILE_BUILD)/reports/grt_summary.txt

tile-route: $(TILE_ROUTED)
$(STAMPS)/tile-route.sha: STAMP_FILES = flow/tme_tile/route_detail.tcl
$(TILE_ROUTED): $(TILE_GRT) $(STAMPS)/tile-route.sha
	$(TILE_RUN) $(TILE_OPENROAD) flow/tme_tile/route_detail.tcl > $(TILE_LOGS)/5_2_route.log 2>&1
	@grep -E "DRT-0199|Number of violations" $(TILE_LOGS)/5_2_route.log | tail -2

# A scripted ECO on the routed database mends hold and clock-slew misses
# that the routed tile still has (the tenth pass's route left -3.0 ps of
# hold at FF), and the strap stage starts from the ECO database.
TILE_STRAPS_FROM ?= $(TILE_ECO)
TILE_FINAL_FROM  ?= $(TILE_STRAPS)

tile-eco: $(TILE_ECO)
$(STAMPS)/tile-eco.sha: STAMP_FILES = flow/tme_tile/eco.tcl
$(TILE_ECO): $(TILE_ROUTED) $(STAMPS)/tile-eco.sha
	$(TILE_RUN) $(TILE_OPENROAD) flow/tme_tile/eco.tcl > $(TILE_LOGS)/5_3_eco.log 2>&1
	@grep -E "^eco:|DRT-0199" $(TILE_LOGS)/5_3_eco.log | tail -6

# The straps' lower ends are cut back where a pin's via stands below them.
tile-straps: $(TILE_STRAPS)
$(STAMPS)/tile-straps.sha: STAMP_FILES = flow/tme_tile/straps.tcl
$(TILE_STRAPS): $(TILE_STRAPS_FROM) $(STAMPS)/tile-straps.sha
	$(TILE_RUN) env STRAPS_SOURCE=$(abspath $(TILE_STRAPS_FROM)) $(TILE_OPENROAD) flow/tme_tile/straps.tcl \
	    > $(TILE_LOGS)/5_4_straps.log 2>&1
	@grep "^straps:" $(TILE_LOGS)/5_4_straps.log

tile-final: $(TILE_FINAL)
$(STAMPS)/tile-final.sha: STAMP_FILES = flow/tme_tile/final.tcl
$(TILE_FINAL): $(TILE_FINAL_FROM) $(STAMPS)/tile-final.sha
	$(TILE_RUN) env FINAL_SOURCE=$(abspath $(TILE_FINAL_FROM)) $(TILE_OPENROAD) flow/tme_tile/final.tcl > $(TILE_LOGS)/6_final.log 2>&1
	@cat $(TILE_BUILD)/reports/final_summary.txt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# KLayout reads the LEF paths of a .lyt relative to the DEF's folder, and a
# DEF read with wrong paths loses its vias with only a warning. The run-time
# .lyt is therefore written against the final DEF's own folder.
TILE_LYT      := $(TILE_BUILD)/final/tme_tile.lyt
TILE_CELL_GDS := $(foreach vt,R L,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

tile-gds: $(TILE_GDS)
$(TILE_GDS): $(TILE_FINAL)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(TILE_LYT) --reference-dir $(dir $(TILE_FINAL)) --lef-files $(TILE_LEFS)
	$(TILE_PIN) klayout -zz -rd design_name=tme_tile -rd in_def=$(TILE_BUILD)/final/tme_tile.def \
	    -rd in_files="$(TILE_CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TILE_LYT) \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(TILE_LOGS)/6_gds.log 2>&1
	@grep -E "ERROR|WARN" $(TILE_LOGS)/6_gds.log | head -5; test -s $@

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

tile-views: $(TILE_VIEWS)/tme_tile.lef $(foreach corner,SS TT FF,$(TILE_VIEWS)/tme_tile_$(corner).lib)

$(STAMPS)/tile-views.sha: STAMP_FILES = flow/tme_tile/views.tcl $(TILE_SDC)
$(TILE_VIEWS)/tme_tile.lef: $(TILE_FINAL) $(STAMPS)/tile-views.sha
	$(TILE_RUN) env VIEW=lef $(TILE_OPENROAD) flow/tme_tile/views.tcl > $(TILE_LOGS)/views_lef.log 2>&1

$(TILE_VIEWS)/tme_tile_%.lib: $(TILE_FINAL) $(STAMPS)/tile-views.sha
	$(TILE_RUN) env VIEW=$* $(TILE_OPENROAD) flow/tme_tile/views.tcl > $(TILE_LOGS)/views_$*.log 2>&1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

TILE_CHECK_DB ?= $(TILE_PLACED)

tile-check: $(TILE_CHECK_DB) flow/common/check_floorplan.tcl
	$(TILE_RUN) env CHECK_SETUP=flow/tme_tile/setup.tcl CHECK_DB=$(TILE_CHECK_DB) \
	    $(TILE_OPENROAD) flow/common/check_floorplan.tcl 2>&1 | tee $(TILE_LOGS)/check_floorplan.log | grep "^check_floorplan:"; \
	    exit $${PIPESTATUS[0]}

tile-early: $(TILE_GPL)
	$(TILE_PIN) signoff run signoff/tme_tile.toml --early $(TILE_GPL) --out $(BUILD)/signoff/tme_tile.early

tile-signoff: $(TILE_GDS)
	$(TILE_PIN) signoff run signoff/tme_tile.toml -j $(TILE_THREADS) --out $(BUILD)/signoff/tme_tile

# Both checks run whatever the first one finds.
ci-tile:
	$(MAKE) tile-gpl
	status=0; \
	$(MAKE) tile-check TILE_CHECK_DB=$(TILE_GPL) || status=1; \
	$(MAKE) tile-early || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

TILE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
             asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef)

tile-image: $(TILE_PLACED) flow/common/image.py
	$(TILE_RUN) env IMAGE_DEF=$(TILE_BUILD)/place/3_place.def IMAGE_PNG=$(TILE_BUILD)/tme_tile_placed.png \
	    IMAGE_LEFS="$(TILE_LEFS)" $(PYTHON_EXE) flow/common/image.py

tile-image-routed: $(TILE_FINAL) flow/common/image.py
	$(TILE_RUN) env IMAGE_DEF=$(TILE_BUILD)/final/tme_tile.def IMAGE_PNG=$(TILE_BUILD)/tme_tile_routed.png \
	    IMAGE_LEFS="$(TILE_LEFS)" $(PYTHON_EXE) flow/common/image.py
