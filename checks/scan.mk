# ============================================================================
# scan.mk                       Scan chain checks and shift simulations
# ============================================================================

SCAN_BUILD        ?= $(BUILD)/scan_checks
SCAN_CPUS         ?= 12-13
SCAN_TILE_NETLIST ?= $(BUILD)/tme_tile/final/tme_tile.v
SCAN_TILE_REPORT  ?= $(BUILD)/tme_tile/reports/scan_chains.txt
SCAN_TOP_NETLIST  ?= $(BUILD)/tme_top/final/tme_top.v
SCAN_TOP_REPORT   ?= $(BUILD)/tme_top/reports/scan_chains.txt
SCAN_PHASES       ?= 1,2,3,0,1,2,3,0
SCAN_PATTERN_BITS ?= 96

SCAN_PIN   := $(shell taskset -c $(SCAN_CPUS) true 2>/dev/null && echo taskset -c $(SCAN_CPUS))
SCAN_KIT   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_CELLS := checks/scan/cell_models.v $(SCAN_BUILD)/cells.v
SCAN_MODEL := tb/models/fakeram7_256x256.v

.PHONY: check-chains-tile check-chains-top check-chains-bad check-chains-tile-bad check-chains-top-bad \
        shift-sim-tile shift-sim-top shift-sim-bad shift-sim-tile-bad shift-sim-top-bad

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

SCAN_LIBERTY := $(foreach vt,RVT LVT SLVT, \
    $(foreach group,AO OA SIMPLE,$(SCAN_KIT)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_211120.lib.gz) \
    $(SCAN_KIT)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
    $(SCAN_KIT)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

# read_liberty gives no clock gate, and its latch races, so both come from
# cell_models.v.
$(SCAN_BUILD)/cells.v:
	@mkdir -p $(@D)
	$(SCAN_PIN) yosys -q -l $(SCAN_BUILD)/cells.log -p \
	    "$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) \
	     delete DHLx1_ASAP7_75t_R; write_verilog -noattr $@"

# ----------------------------------------------------------------------------
# Chain checks
# ----------------------------------------------------------------------------

SCAN_CHAINS = $(SCAN_PIN) $(PYTHON) checks/scan/chains.py

check-chains-tile: $(SCAN_BUILD)/cells.v
	$(SCAN_CHAINS) tile --cells $(SCAN_CELLS) \
	    --tile-netlist $(SCAN_TILE_NETLIST) --tile-report $(SCAN_TILE_REPORT)

check-chains-top: $(SCAN_BUILD)/cells.v
	$(SCAN_CHAINS) top --cells $(SCAN_CELLS) $(SCAN_MODEL) \
	    --tile-netlist $(SCAN_TILE_NETLIST) --tile-report $(SCAN_TILE_REPORT) \
	    --top-netlist $(SCAN_TOP_NETLIST) --top-report $(SCAN_TOP_REPORT)

# Each bad case must fail with its own line, so that a failure for another
# reason is not taken for a caught fault.
check-chains-bad: check-chains-tile-bad check-chains-top-bad

check-chains-tile-bad: $(SCAN_BUILD)/cells.v
	@mkdir -p $(SCAN_BUILD)/bad
	! $(SCAN_CHAINS) tile --cells $(SCAN_CELLS) \
	    --tile-netlist tests/cases/scan_tile_no_lockup.v --tile-report tests/cases/scan_tile.txt \
	    > $(SCAN_BUILD)/bad/chains_tile.log
	grep -x "FAIL: tile chain 5: no lockup latch at scan_in\[5\]" $(SCAN_BUILD)/bad/chains_tile.log

check-chains-top-bad: $(SCAN_BUILD)/cells.v
	@mkdir -p $(SCAN_BUILD)/bad
	! $(SCAN_CHAINS) top --cells $(SCAN_CELLS) \
	    --tile-netlist tests/cases/scan_tile.v --tile-report tests/cases/scan_tile.txt \
	    --top-netlist tests/cases/scan_top_broken.v --top-report tests/cases/scan_top.txt \
	    > $(SCAN_BUILD)/bad/chains_top.log
	grep -x "FAIL: top chain 17: runs through tiles \[4, 5, 6\], expected \[4, 5, 6, 7\]" \
	    $(SCAN_BUILD)/bad/chains_top.log
	# The enable renamed, as repair renames the nets behind the se register:
	# every flop and tile reaches the register through its inverter but
	# tile 3, which takes the register's inverted output.
	! $(SCAN_CHAINS) top --cells $(SCAN_CELLS) \
	    --tile-netlist tests/cases/scan_tile.v --tile-report tests/cases/scan_tile.txt \
	    --top-netlist tests/cases/scan_top_enable.v --top-report tests/cases/scan_top.txt \
	    > $(SCAN_BUILD)/bad/chains_top_enable.log
	grep -x "FAIL: u_tile3: scan_en is not on se" $(SCAN_BUILD)/bad/chains_top_enable.log
	test $$(grep -c "^FAIL: " $(SCAN_BUILD)/bad/chains_top_enable.log) -eq 1
	# Own flops after tile 1, which meet phase 0 without a lockup latch.
	! $(SCAN_CHAINS) top --cells $(SCAN_CELLS) \
	    --tile-netlist tests/cases/scan_tile.v --tile-report tests/cases/scan_tile.txt \
	    --top-netlist tests/cases/scan_top_segment.v --top-report tests/cases/scan_top.txt \
	    > $(SCAN_BUILD)/bad/chains_top_segment.log
	grep -x "FAIL: top chain 3: u_tile1 (phase 1) to own flops (phase 0) crosses phase groups without a lockup latch" \
	    $(SCAN_BUILD)/bad/chains_top_segment.log

# ----------------------------------------------------------------------------
# Tile shift simulation
# ----------------------------------------------------------------------------

SCAN_TILE_TB := checks/scan/tile_shift_tb.sv

# $(1) netlist, $(2) run folder
define scan_tile_sim
	@mkdir -p $(2)
	$(SCAN_PIN) $(PYTHON) checks/scan/expect.py --tile-report $(SCAN_TILE_REPORT) --output $(2)/expect.txt
	$(SCAN_PIN) iverilog -g2012 -o $(2)/shift.vvp -s tile_shift_tb $(SCAN_CELLS) $(1) $(SCAN_TILE_TB)
	$(SCAN_PIN) vvp -n $(2)/shift.vvp +expect=$(2)/expect.txt +bits=$(SCAN_PATTERN_BITS) | tee $(2)/shift.log
endef

shift-sim-tile: $(SCAN_BUILD)/cells.v
	$(call scan_tile_sim,$(SCAN_TILE_NETLIST),$(SCAN_BUILD)/tile)
	grep -q "^shift simulation PASS" $(SCAN_BUILD)/tile/shift.log

# The copy drops the first flop of chain 3, which must then fail alone.
shift-sim-tile-bad: $(SCAN_BUILD)/cells.v
	@mkdir -p $(SCAN_BUILD)/tile_bad
	$(SCAN_PIN) $(PYTHON) checks/scan/swap_scan.py --netlist $(SCAN_TILE_NETLIST) --module tme_tile \
	    --enable scan_en --chain 3 --cells $(SCAN_CELLS) --output $(SCAN_BUILD)/tile_bad/tme_tile.v
	$(call scan_tile_sim,$(SCAN_BUILD)/tile_bad/tme_tile.v,$(SCAN_BUILD)/tile_bad)
	grep -x "shift simulation FAIL: 1 of 16 chains" $(SCAN_BUILD)/tile_bad/shift.log
	grep -q "^chain 3 shift" $(SCAN_BUILD)/tile_bad/shift.log

# ----------------------------------------------------------------------------
# Top shift simulation
# ----------------------------------------------------------------------------

SCAN_TOP_TB  := checks/scan/top_shift_tb.sv
SCAN_TOP_SIM := $(SCAN_BUILD)/top/obj/top_sim
SCAN_RESET   := 0,1,2,3,0,1,2,3

# Verilator holds two states, so every flop starts from a random value, a
# different one in each run, and a chain that depends on one fails the
# comparison.
SCAN_TOP_RUN  = $(SCAN_PIN) $(SCAN_TOP_SIM) +verilator+rand+reset+2 +bits=$(SCAN_PATTERN_BITS)

# Sources are compiled file by file at -O1. Verilator's default groups them
# into one file a job at -Os, and at this size a group was still compiling
# after six minutes, where the whole build now takes about twelve.
$(SCAN_TOP_SIM): $(SCAN_BUILD)/cells.v $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_TOP_TB) \
                 checks/scan/cell_models.v $(SCAN_MODEL)
	@mkdir -p $(@D)
	$(SCAN_PIN) verilator --binary --timing -j 2 --output-groups 0 --top-module top_shift_tb \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-COMBDLY -Wno-LATCH \
	    --x-assign unique --x-initial unique -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	    -Mdir $(@D) -o top_sim $(SCAN_CELLS) $(SCAN_MODEL) $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) \
	    $(SCAN_TOP_TB) > $(SCAN_BUILD)/top/verilator.log 2>&1 || (tail -20 $(SCAN_BUILD)/top/verilator.log; false)

# $(1) phases simulated, $(2) phases the expected lengths assume, $(3) run
# name, $(4) seed
define scan_top_sim
	$(SCAN_PIN) $(PYTHON) checks/scan/expect.py --tile-report $(SCAN_TILE_REPORT) \
	    --top-report $(SCAN_TOP_REPORT) --phases $(2) --output $(SCAN_BUILD)/top/$(3).expect
	$(SCAN_TOP_RUN) +verilator+seed+$(4) +phases=$(1) +expect=$(SCAN_BUILD)/top/$(3).expect \
	    | tee $(SCAN_BUILD)/top/$(3).log
endef

shift-sim-top: $(SCAN_TOP_SIM)
	$(call scan_top_sim,$(SCAN_RESET),$(SCAN_RESET),reset,7)
	$(call scan_top_sim,$(SCAN_PHASES),$(SCAN_PHASES),other,11)
	grep -q "^shift simulation PASS" $(SCAN_BUILD)/top/reset.log
	grep -q "^shift simulation PASS" $(SCAN_BUILD)/top/other.log

# Lengths taken from the reset setting miss the bit that each falling step
# adds, so every tile chain must fail and the top's own chains must pass.
shift-sim-top-bad: $(SCAN_TOP_SIM)
	$(call scan_top_sim,$(SCAN_PHASES),$(SCAN_RESET),bad,13)
	grep -x "shift simulation FAIL: 32 of 36 chains, phases $(SCAN_PHASES)" $(SCAN_BUILD)/top/bad.log

shift-sim-bad: shift-sim-tile-bad shift-sim-top-bad
