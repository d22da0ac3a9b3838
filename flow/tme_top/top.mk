# ============================================================================
# top.mk                        Top-level flow targets
# ============================================================================

TOP_DIR     := $(BUILD)/tme_top
TOP_FLOW    := flow/tme_top
TOP_CPUS    ?= 11-14
TOP_THREADS ?= 4
TILE_VIEWS  ?= $(BUILD)/tme_tile/views
TOP_ENV     := TOP_BUILD=$(TOP_DIR) TILE_VIEWS=$(TILE_VIEWS) THREADS=$(TOP_THREADS)
TOP_RUN     := $(TOP_ENV) taskset -c $(TOP_CPUS) openroad -exit -no_init -threads $(TOP_THREADS)
TOP_RTL     := $(wildcard rtl/*.sv rtl/lib/*.sv rtl/top/*.sv) rtl/tile/tme_tile.sv
TOP_SDC     := $(wildcard constraints/tme_top/*.sdc)

.PHONY: top top-synth top-floorplan top-pdn top-bumps top-global top-place top-check top-image ci-top-early

top: top-place top-check

top-synth:     $(TOP_DIR)/synth/tme_top.v
top-floorplan: $(TOP_DIR)/floorplan/tme_top.odb
top-pdn:       $(TOP_DIR)/pdn/tme_top.odb
top-bumps:     $(TOP_DIR)/power/bumps.toml
top-global:    $(TOP_DIR)/place/global.odb
top-place:     $(TOP_DIR)/place/tme_top.odb

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(TOP_DIR)/synth/tme_top.v: $(TOP_RTL) $(TOP_FLOW)/synth.tcl $(TOP_FLOW)/cells.v flow/common/kit.tcl
	@mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) taskset -c $(TOP_CPUS) yosys -c $(TOP_FLOW)/synth.tcl > $(TOP_DIR)/logs/synth.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/synth.log; exit 1; }

$(TOP_DIR)/floorplan/tme_top.odb: $(TOP_DIR)/synth/tme_top.v $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/scan_swap.tcl
	$(TOP_RUN) $(TOP_FLOW)/floorplan.tcl > $(TOP_DIR)/logs/floorplan.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/floorplan.log; exit 1; }

$(TOP_DIR)/pdn/tme_top.odb: $(TOP_DIR)/floorplan/tme_top.odb $(TOP_FLOW)/pdn.tcl
	$(TOP_RUN) $(TOP_FLOW)/pdn.tcl > $(TOP_DIR)/logs/pdn.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/pdn.log; exit 1; }

$(TOP_DIR)/power/bumps.toml: $(TOP_DIR)/pdn/tme_top.odb $(TOP_FLOW)/bumps.tcl
	$(TOP_RUN) $(TOP_FLOW)/bumps.tcl > $(TOP_DIR)/logs/bumps.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/bumps.log; exit 1; }

$(TOP_DIR)/place/global.odb: $(TOP_DIR)/pdn/tme_top.odb $(TOP_FLOW)/place_global.tcl $(TOP_FLOW)/scan_stitch.tcl $(TOP_SDC)
	$(TOP_RUN) $(TOP_FLOW)/place_global.tcl > $(TOP_DIR)/logs/place_global.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/place_global.log; exit 1; }

$(TOP_DIR)/place/tme_top.odb: $(TOP_DIR)/place/global.odb $(TOP_FLOW)/place_detail.tcl
	$(TOP_RUN) $(TOP_FLOW)/place_detail.tcl > $(TOP_DIR)/logs/place_detail.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/place_detail.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

top-check: $(TOP_DIR)/place/tme_top.odb
	ODB=$< $(TOP_RUN) $(TOP_FLOW)/check_floorplan.tcl

# The placed database when it is newer than the netlist, else the netlist.
TOP_EARLY_INPUT = $(if $(shell test $(TOP_DIR)/place/tme_top.odb -nt $(TOP_DIR)/synth/tme_top.v && echo placed),\
                    $(TOP_DIR)/place/tme_top.odb,$(TOP_DIR)/synth/tme_top.v)

ci-top-early: $(TOP_DIR)/synth/tme_top.v
	signoff run signoff/tme_top.toml --early $(TOP_EARLY_INPUT) --out $(BUILD)/signoff/tme_top.early

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

TOP_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
            asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef fakeram7_256x256.lef) \
            $(TILE_VIEWS)/tme_tile.lef

top-image: $(TOP_DIR)/place/tme_top.odb flow/common/image.py
	env IMAGE_DEF=$(TOP_DIR)/place/tme_top.def IMAGE_PNG=$(TOP_DIR)/tme_top_placed.png \
	    IMAGE_LEFS="$(TOP_LEFS)" IMAGE_PIXELS_PER_UM=2 $(PYTHON_EXE) flow/common/image.py
