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
TILE_VIEWS     := $(TILE_BUILD)/views
TILE_LOGS      := $(TILE_BUILD)/logs

TILE_RUN      = mkdir -p $(TILE_LOGS) && TILE_BUILD=$(abspath $(TILE_BUILD)) TILE_THREADS=$(TILE_THREADS) \
                taskset -c $(TILE_CPUS)
TILE_OPENROAD = openroad -no_init -exit

.PHONY: tile tile-synth tile-floorplan tile-gpl tile-place tile-views tile-check tile-early tile-image ci-tile

tile: tile-views tile-check

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

tile-synth: $(TILE_NETLIST)
$(TILE_NETLIST): $(TILE_RTL) flow/common/synth.tcl flow/common/kit.tcl
	$(TILE_RUN) env SYNTH_TOP=tme_tile SYNTH_FILES="$(TILE_RTL)" SYNTH_NETLIST=$@ \
	    SYNTH_REPORTS=$(TILE_BUILD)/reports/synth SYNTH_PERIOD=888.889 SYNTH_GATE_MIN=8 \
	    yosys -c flow/common/synth.tcl > $(TILE_LOGS)/1_synth.log 2>&1
	@grep -E "cells$$|Chip area" $(TILE_BUILD)/reports/synth/stat.txt

tile-floorplan: $(TILE_FLOORPLAN)
$(TILE_FLOORPLAN): $(TILE_NETLIST) flow/tme_tile/floorplan.tcl flow/tme_tile/pdn.tcl $(TILE_COMMON) $(TILE_SDC)
	$(TILE_RUN) $(TILE_OPENROAD) flow/tme_tile/floorplan.tcl > $(TILE_LOGS)/2_floorplan.log 2>&1
	@grep "^floorplan:" $(TILE_LOGS)/2_floorplan.log

tile-gpl: $(TILE_GPL)
$(TILE_GPL): $(TILE_FLOORPLAN) flow/tme_tile/place_global.tcl
	$(TILE_RUN) $(TILE_OPENROAD) flow/tme_tile/place_global.tcl > $(TILE_LOGS)/3_1_gpl.log 2>&1
	@grep "^scan stitch:" $(TILE_LOGS)/3_1_gpl.log

tile-place: $(TILE_PLACED)
$(TILE_PLACED): $(TILE_GPL) flow/tme_tile/place_detail.tcl
	$(TILE_RUN) $(TILE_OPENROAD) flow/tme_tile/place_detail.tcl > $(TILE_LOGS)/3_place.log 2>&1
	@cat $(TILE_BUILD)/reports/place_wns.txt

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

tile-views: $(TILE_VIEWS)/tme_tile.lef $(foreach corner,SS TT FF,$(TILE_VIEWS)/tme_tile_$(corner).lib)

$(TILE_VIEWS)/tme_tile.lef: $(TILE_PLACED) flow/tme_tile/views.tcl
	$(TILE_RUN) env VIEW=lef $(TILE_OPENROAD) flow/tme_tile/views.tcl > $(TILE_LOGS)/views_lef.log 2>&1

$(TILE_VIEWS)/tme_tile_%.lib: $(TILE_PLACED) flow/tme_tile/views.tcl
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
	signoff run signoff/tme_tile.toml --early $(TILE_GPL) --out $(BUILD)/signoff/tme_tile.early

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
