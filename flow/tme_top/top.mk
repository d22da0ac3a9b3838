# ============================================================================
# top.mk                        Top-level flow targets
# ============================================================================

TOP_DIR     := $(BUILD)/tme_top
TOP_FLOW    := flow/tme_top
TOP_CPUS    ?= 8-11
TOP_THREADS ?= 4
TILE_VIEWS  ?= $(BUILD)/tme_tile/views
TILE_GDS    ?= $(BUILD)/tme_tile/final/tme_tile.gds
TOP_RTL     := $(wildcard rtl/*.sv rtl/lib/*.sv rtl/top/*.sv) rtl/tile/tme_tile.sv
TOP_SDC     := $(wildcard constraints/tme_top/*.sdc)
TOP_SETUP   := $(TOP_FLOW)/config.tcl $(TOP_FLOW)/setup.tcl flow/common/kit.tcl flow/common/corners.tcl
TOP_REPORT  := $(TOP_FLOW)/report.tcl
TOP_VIEWS   := $(TILE_VIEWS)/tme_tile.lef $(foreach corner,SS FF,$(TILE_VIEWS)/tme_tile_$(corner).lib)

# Pinned only where the CPUs exist, since CI machines may have fewer.
TOP_PIN     := $(shell taskset -c $(TOP_CPUS) true 2>/dev/null && echo taskset -c $(TOP_CPUS))
TOP_ENV     := TOP_BUILD=$(TOP_DIR) TILE_VIEWS=$(TILE_VIEWS) THREADS=$(TOP_THREADS)
TOP_RUN     := $(TOP_ENV) $(TOP_PIN) openroad -exit -no_init -threads $(TOP_THREADS)
TOP_LOGS    := $(TOP_DIR)/logs

.PHONY: top top-synth top-floorplan top-pdn top-bumps top-global top-place top-cts top-grt top-route top-eco top-eco-last \
        top-final top-gds top-check top-check-supply ci-top-early ci-top top-image top-image-routed

top: top-gds top-check

top-synth:     $(TOP_DIR)/synth/tme_top.v
top-floorplan: $(TOP_DIR)/floorplan/tme_top.odb
top-pdn:       $(TOP_DIR)/pdn/tme_top.odb
top-bumps:     $(TOP_DIR)/power/bumps.toml
top-global:    $(TOP_DIR)/place/global.odb
top-place:     $(TOP_DIR)/place/tme_top.odb
top-cts:       $(TOP_DIR)/cts/tme_top.odb
top-grt:       $(TOP_DIR)/route/grt.odb
top-route:     $(TOP_DIR)/route/tme_top.odb
top-eco:       $(TOP_DIR)/route/eco_vt.odb
top-eco-last:  $(TOP_DIR)/route/eco_last.odb
top-final:     $(TOP_DIR)/final/tme_top.odb
top-gds:       $(TOP_DIR)/final/tme_top.gds

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(STAMPS)/top-synth.sha: STAMP_FILES = $(TOP_RTL) $(TOP_FLOW)/synth.tcl $(TOP_FLOW)/cells.v flow/common/kit.tcl
$(TOP_DIR)/synth/tme_top.v: $(STAMPS)/top-synth.sha
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) $(TOP_PIN) yosys -c $(TOP_FLOW)/synth.tcl > $(TOP_LOGS)/synth.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/synth.log; exit 1; }

# The tile views enter by content, so new views rerun only the stages that
# read them.
$(STAMPS)/top-floorplan.sha: STAMP_FILES = $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/scan_swap.tcl $(TOP_SETUP) \
                                           $(TILE_VIEWS)/tme_tile.lef
$(TOP_DIR)/floorplan/tme_top.odb: $(TOP_DIR)/synth/tme_top.v $(STAMPS)/top-floorplan.sha
	$(TOP_RUN) $(TOP_FLOW)/floorplan.tcl > $(TOP_LOGS)/floorplan.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/floorplan.log; exit 1; }

$(STAMPS)/top-pdn.sha: STAMP_FILES = $(TOP_FLOW)/pdn.tcl
$(TOP_DIR)/pdn/tme_top.odb: $(TOP_DIR)/floorplan/tme_top.odb $(STAMPS)/top-pdn.sha
	$(TOP_RUN) $(TOP_FLOW)/pdn.tcl > $(TOP_LOGS)/pdn.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/pdn.log; exit 1; }

$(STAMPS)/top-bumps.sha: STAMP_FILES = $(TOP_FLOW)/bumps.tcl
$(TOP_DIR)/power/bumps.toml: $(TOP_DIR)/pdn/tme_top.odb $(STAMPS)/top-bumps.sha
	$(TOP_RUN) $(TOP_FLOW)/bumps.tcl > $(TOP_LOGS)/bumps.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/bumps.log; exit 1; }
	@tail -1 $(TOP_LOGS)/bumps.log

$(STAMPS)/top-global.sha: STAMP_FILES = $(TOP_FLOW)/place_global.tcl $(TOP_FLOW)/scan_stitch.tcl $(TOP_SDC) \
                                        $(TOP_VIEWS)
$(TOP_DIR)/place/global.odb: $(TOP_DIR)/pdn/tme_top.odb $(STAMPS)/top-global.sha
	$(TOP_RUN) $(TOP_FLOW)/place_global.tcl > $(TOP_LOGS)/place_global.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/place_global.log; exit 1; }

# The placed top is repaired in func, then in shift by a session of its own,
# which rewrites the placed database; a failed shift session removes it.
$(STAMPS)/top-place.sha: STAMP_FILES = $(TOP_FLOW)/place_detail.tcl $(TOP_FLOW)/place_shift.tcl \
                                       $(TOP_REPORT)
$(TOP_DIR)/place/tme_top.odb: $(TOP_DIR)/place/global.odb $(STAMPS)/top-place.sha
	$(TOP_RUN) $(TOP_FLOW)/place_detail.tcl > $(TOP_LOGS)/place_detail.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/place_detail.log; exit 1; }
	$(TOP_RUN) $(TOP_FLOW)/place_shift.tcl > $(TOP_LOGS)/place_shift.log 2>&1 \
	    || { rm -f $@; tail -20 $(TOP_LOGS)/place_shift.log; exit 1; }
	@cat $(TOP_DIR)/reports/place/place_summary.txt $(TOP_DIR)/reports/place/place_shift_summary.txt

$(STAMPS)/top-cts.sha: STAMP_FILES = $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/gate_split.tcl $(TOP_REPORT)
$(TOP_DIR)/cts/tme_top.odb: $(TOP_DIR)/place/tme_top.odb $(STAMPS)/top-cts.sha
	$(TOP_RUN) $(TOP_FLOW)/clock.tcl > $(TOP_LOGS)/cts.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/cts.log; exit 1; }
	@cat $(TOP_DIR)/reports/cts/cts_summary.txt $(TOP_DIR)/reports/cts/tile_clocks.txt

$(STAMPS)/top-grt.sha: STAMP_FILES = $(TOP_FLOW)/route_global.tcl $(TOP_REPORT)
$(TOP_DIR)/route/grt.odb: $(TOP_DIR)/cts/tme_top.odb $(STAMPS)/top-grt.sha
	$(TOP_RUN) $(TOP_FLOW)/route_global.tcl > $(TOP_LOGS)/route_global.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/route_global.log; exit 1; }
	@grep -E "^\[INFO GRT-0(096|097)\]|Total " $(TOP_LOGS)/route_global.log | tail -4
	@cat $(TOP_DIR)/reports/grt/grt_summary.txt

$(STAMPS)/top-route.sha: STAMP_FILES = $(TOP_FLOW)/route_detail.tcl
$(TOP_DIR)/route/tme_top.odb: $(TOP_DIR)/route/grt.odb $(STAMPS)/top-route.sha
	$(TOP_RUN) $(TOP_FLOW)/route_detail.tcl > $(TOP_LOGS)/route_detail.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/route_detail.log; exit 1; }
	@grep -E "DRT-0199|Number of violations" $(TOP_LOGS)/route_detail.log | tail -2

$(STAMPS)/top-eco.sha: STAMP_FILES = $(TOP_FLOW)/eco.tcl $(TOP_REPORT)
$(TOP_DIR)/route/eco.odb: $(TOP_DIR)/route/tme_top.odb $(STAMPS)/top-eco.sha
	$(TOP_RUN) $(TOP_FLOW)/eco.tcl > $(TOP_LOGS)/eco.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/eco.log; exit 1; }
	@grep -E "^eco:|Number of violations" $(TOP_LOGS)/eco.log | tail -4
	@cat $(TOP_DIR)/reports/eco/eco_before_summary.txt

# The second round extracts the first round's wires, trims the banks'
# clocks, repairs and routes again.
$(TOP_DIR)/route/eco2.odb: $(TOP_DIR)/route/eco.odb $(STAMPS)/top-eco.sha
	ECO_ROUND=2 $(TOP_RUN) $(TOP_FLOW)/eco.tcl > $(TOP_LOGS)/eco2.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/eco2.log; exit 1; }
	@grep -E "^eco:|Number of violations" $(TOP_LOGS)/eco2.log | tail -4
	@cat $(TOP_DIR)/reports/eco2/eco2_before_summary.txt

# Threshold swaps that change no wire, on the second round's database.
$(STAMPS)/top-eco-vt.sha: STAMP_FILES = $(TOP_FLOW)/eco_vt.tcl $(TOP_REPORT)
$(TOP_DIR)/route/eco_vt.odb: $(TOP_DIR)/route/eco2.odb $(STAMPS)/top-eco-vt.sha
	$(TOP_RUN) $(TOP_FLOW)/eco_vt.tcl > $(TOP_LOGS)/eco_vt.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/eco_vt.log; exit 1; }
	@grep -E "^eco_vt:" $(TOP_LOGS)/eco_vt.log | tail -4

# The last repairs on the routed wires: threshold swaps, and delay buffers
# whose nets the final stage routes.
$(STAMPS)/top-eco-last.sha: STAMP_FILES = $(TOP_FLOW)/eco_last.tcl $(TOP_FLOW)/slvt.tcl $(TOP_REPORT)
$(TOP_DIR)/route/eco_last.odb: $(TOP_DIR)/route/eco_vt.odb $(STAMPS)/top-eco-last.sha
	$(TOP_RUN) $(TOP_FLOW)/eco_last.tcl > $(TOP_LOGS)/eco_last.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/eco_last.log; exit 1; }
	@grep -E "^eco_last:" $(TOP_LOGS)/eco_last.log | tail -6

$(STAMPS)/top-final.sha: STAMP_FILES = $(TOP_FLOW)/final.tcl $(TOP_FLOW)/slvt.tcl $(TOP_REPORT)
$(TOP_DIR)/final/tme_top.odb: $(TOP_DIR)/route/eco_last.odb $(STAMPS)/top-final.sha
	$(TOP_RUN) $(TOP_FLOW)/final.tcl > $(TOP_LOGS)/final.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/final.log; exit 1; }
	@cat $(TOP_DIR)/reports/final/final_summary.txt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# KLayout reads the LEF paths of a .lyt relative to the DEF's folder, so the
# run-time .lyt is written against the final DEF's own folder. The banks
# have no layout in the kit and stay empty cells.
TOP_LYT       := $(TOP_DIR)/final/tme_top.lyt
TOP_CELL_GDS  := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_LEFS      := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
                 asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                 asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef) \
                 $(abspath $(TILE_VIEWS)/tme_tile.lef)
TOP_GDS_EMPTY ?= fakeram.*

$(TOP_DIR)/final/tme_top.gds: $(TOP_DIR)/final/tme_top.odb $(TOP_FLOW)/gds_tile.py $(TILE_GDS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(TOP_LYT) --reference-dir $(TOP_DIR)/final --lef-files $(TOP_LEFS)
	GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)|tme_tile' $(TOP_PIN) klayout -zz -rd design_name=tme_top \
	    -rd in_def=$(TOP_DIR)/final/tme_top.def -rd in_files="$(TOP_CELL_GDS)" \
	    -rd seal_file="" -rd out_file=$(TOP_DIR)/final/tme_top_cells.gds -rd tech_file=$(TOP_LYT) -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(TOP_LOGS)/gds.log 2>&1
	@grep -E "ERROR|WARN" $(TOP_LOGS)/gds.log | head -5
	TOP_GDS=$(TOP_DIR)/final/tme_top_cells.gds TILE_GDS=$(TILE_GDS) OUT_GDS=$@ \
	    $(PYTHON_EXE) $(TOP_FLOW)/gds_tile.py >> $(TOP_LOGS)/gds.log 2>&1 || { tail -3 $(TOP_LOGS)/gds.log; exit 1; }
	@tail -1 $(TOP_LOGS)/gds.log; test -s $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

TOP_CHECK_DB ?= $(TOP_DIR)/place/tme_top.odb

top-check: $(TOP_CHECK_DB) $(TOP_FLOW)/check_floorplan.tcl
	ODB=$(TOP_CHECK_DB) $(TOP_RUN) $(TOP_FLOW)/check_floorplan.tcl

# The placed database when it is newer than the netlist, else the netlist.
TOP_EARLY_INPUT = $(if $(shell test $(TOP_DIR)/place/tme_top.odb -nt $(TOP_DIR)/synth/tme_top.v && echo placed),\
                    $(TOP_DIR)/place/tme_top.odb,$(TOP_DIR)/synth/tme_top.v)

ci-top-early: $(TOP_DIR)/synth/tme_top.v
	signoff run signoff/tme_top.toml --early $(TOP_EARLY_INPUT) --out $(BUILD)/signoff/tme_top.early

TOP_SUPPLY_DB ?= $(TOP_DIR)/place/global.odb

top-check-supply: $(TOP_SUPPLY_DB) $(TOP_FLOW)/check_supply.tcl
	ODB=$(TOP_SUPPLY_DB) $(TOP_RUN) $(TOP_FLOW)/check_supply.tcl

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# CI has no final tile, and the top is placed against an abstract of the
# tile's floorplan database. The tile's view script writes the abstract into
# the views folder of the tile build that it is given, here a build folder of
# its own, apart from the final views.
CI_TILE_BUILD := $(BUILD)/tme_tile/ci
CI_TILE_VIEWS := $(CI_TILE_BUILD)/views
CI_TILE_LEF   := $(CI_TILE_VIEWS)/tme_tile.lef
CI_TOP_DB     := $(TOP_DIR)/place/global.odb
CI_TOP_LEGAL  := $(TOP_DIR)/place/ci_legal.odb

# The top's sessions below name the abstract's folder by its absolute path.
# The same setting renames the target of the tile's rule for its final
# abstract, which would otherwise replace the rule below.
CI_TOP_VIEWS  := TILE_VIEWS=$(abspath $(CI_TILE_VIEWS)) TOP_VIEWS=$(abspath $(CI_TILE_LEF))

$(CI_TILE_LEF): $(TILE_FLOORPLAN) $(STAMPS)/tile-views.sha
	$(TILE_RUN) env TILE_BUILD=$(abspath $(CI_TILE_BUILD)) VIEW=lef VIEW_DB=$(abspath $(TILE_FLOORPLAN)) \
	    $(TILE_OPENROAD) flow/tme_tile/views.tcl > $(TILE_LOGS)/ci_views_lef.log 2>&1 \
	    || { tail -20 $(TILE_LOGS)/ci_views_lef.log; exit 1; }

# The tiles have no Liberty view in CI, so the top is timed with each tile as
# a black box and its placement sees no path through a tile. CI therefore
# judges the top's structure and constraints, not its timing. Every check
# runs whatever an earlier one finds.
ci-top: $(TOP_DIR)/synth/tme_top.v $(CI_TILE_LEF)
	$(MAKE) top-global $(CI_TOP_VIEWS)
	ODB_IN=$(CI_TOP_DB) ODB_OUT=$(CI_TOP_LEGAL) $(TOP_RUN) $(TOP_FLOW)/legalize.tcl > $(TOP_LOGS)/ci_legalize.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/ci_legalize.log; exit 1; }
	status=0; \
	$(MAKE) top-check $(CI_TOP_VIEWS) TOP_CHECK_DB=$(CI_TOP_LEGAL) || status=1; \
	$(MAKE) top-check-supply $(CI_TOP_VIEWS) TOP_SUPPLY_DB=$(CI_TOP_DB) || status=1; \
	$(TOP_PIN) signoff run signoff/tme_top.toml --early $(CI_TOP_DB) -j $(TOP_THREADS) \
	    --out $(BUILD)/signoff/tme_top.early || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

top-image: $(TOP_DIR)/place/tme_top.odb flow/common/image.py
	env IMAGE_DEF=$(TOP_DIR)/place/tme_top.def IMAGE_PNG=$(TOP_DIR)/tme_top_placed.png \
	    IMAGE_LEFS="$(TOP_LEFS)" IMAGE_PIXELS_PER_UM=2 $(PYTHON_EXE) flow/common/image.py

top-image-routed: $(TOP_DIR)/final/tme_top.odb flow/common/image.py
	env IMAGE_DEF=$(TOP_DIR)/final/tme_top.def IMAGE_PNG=$(TOP_DIR)/tme_top_routed.png \
	    IMAGE_LEFS="$(TOP_LEFS)" IMAGE_PIXELS_PER_UM=2 $(PYTHON_EXE) flow/common/image.py

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# One session a view. The netlist and the SPEF are those of the final stage,
# since ASAP7 has one set of extraction rules for every corner. The tile's
# mode constraints are handed on as committed.
TOP_VIEW_DIR   := $(TOP_DIR)/views
TOP_MODES      := func shift capture
TOP_VIEW_LIBS  := $(foreach corner,SS TT FF,$(TOP_VIEW_DIR)/tme_top_$(corner).lib)
TOP_VIEW_SDCS  := $(foreach mode,$(TOP_MODES),$(TOP_VIEW_DIR)/tme_top_$(mode).sdc)
TILE_VIEW_SDCS := $(foreach mode,$(TOP_MODES),$(TILE_VIEWS)/tme_tile_$(mode).sdc)

.PHONY: top-views tile-views-sdc

top-views: $(TOP_DIR)/final/tme_top.gds $(TOP_VIEW_DIR)/tme_top.lef $(TOP_VIEW_LIBS) $(TOP_VIEW_SDCS)
tile-views-sdc: $(TILE_VIEW_SDCS)

$(STAMPS)/top-views.sha: STAMP_FILES = $(TOP_FLOW)/views.tcl $(TOP_FLOW)/config.tcl flow/common/corners.tcl $(TOP_SDC)
$(TOP_VIEW_DIR)/tme_top.lef: $(TOP_DIR)/final/tme_top.odb $(STAMPS)/top-views.sha
	@mkdir -p $(TOP_LOGS)
	VIEW=lef $(TOP_RUN) $(TOP_FLOW)/views.tcl > $(TOP_LOGS)/views_lef.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/views_lef.log; exit 1; }

$(TOP_VIEW_DIR)/tme_top_%.lib: $(TOP_DIR)/final/tme_top.odb $(TILE_VIEWS)/tme_tile_%.lib $(STAMPS)/top-views.sha
	@mkdir -p $(TOP_LOGS)
	VIEW=$* $(TOP_RUN) $(TOP_FLOW)/views.tcl > $(TOP_LOGS)/views_$*.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/views_$*.log; exit 1; }

$(TOP_VIEW_DIR)/tme_top_%.sdc: $(TOP_DIR)/final/tme_top.odb $(TILE_VIEWS)/tme_tile_SS.lib $(STAMPS)/top-views.sha
	@mkdir -p $(TOP_LOGS)
	VIEW=$* $(TOP_RUN) $(TOP_FLOW)/views.tcl > $(TOP_LOGS)/views_$*.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/views_$*.log; exit 1; }

$(TILE_VIEWS)/tme_tile_%.sdc: constraints/tme_tile/%.sdc
	@mkdir -p $(@D)
	cp $< $@
