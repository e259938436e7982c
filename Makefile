# Modbury-DCC build

# Tools and their settings stand in tools/flow.mk
include tools/flow.mk
include tools/equiv.mk
include tools/sim.mk
include tools/checks.mk

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route final model check-floorplan test-check-floorplan \
        synthesis-table equiv test-equiv early picture signoff eco FORCE

all: place

RTL := $(sort $(wildcard rtl/*.sv))
CHANNEL := build/dcc_channel
TOP := build/dcc_top
CHANNEL_RESULTS := $(call orfs_results,dcc_channel)

# Rewrite a stamp only when the content of its inputs or settings changes,
# so that a stage reruns for a changed file and never for a newer date.
# $(call stamp,STAMP,FILES,SETTINGS)
stamp = mkdir -p $(dir $(1)) && new=$(1).$$$$ && { sha256sum $(2); echo '$(3)'; } | sha256sum > $$new && \
    if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "$(1) changed"; fi

FORCE:

# Stages of the level that CI runs
synth: $(CHANNEL)/synth/dcc_channel.v
floorplan: $(CHANNEL)/floorplan.done
place: $(CHANNEL)/place.done

# Synthesis of the channel partition
$(CHANNEL)/synth.sha: FORCE
	@$(call stamp,$@,$(RTL) constraints/dcc_channel.sdc tools/synth.tcl tools/flow.mk,$(SYNTH_VT) $(SYNTH_MACROS))

$(CHANNEL)/synth/dcc_channel.v: $(CHANNEL)/synth.sha
	$(call synthesize,dcc_channel,$(CHANNEL)/synth,constraints/dcc_channel.sdc,$(RTL))

# Cell counts per unit, as a run record
synthesis-table: $(CHANNEL)/synth/dcc_channel.v
	tclsh scripts/synthesis_table.tcl $(CHANNEL)/synth/units.tsv $(CHANNEL)/synth/cells.rpt \
	    $(CHANNEL)/synth/synth.log $$(git rev-parse --short HEAD) "make synthesis-table" > runs/synthesis.rst

# Floorplan, macros, scan swap and power grid
CHANNEL_FLOORPLAN := flow/dcc_channel/config.mk flow/dcc_channel/macros.tcl flow/dcc_channel/feedthroughs.tcl \
    flow/dcc_channel/scan_swap.tcl flow/dcc_channel/pdn.tcl flow/dcc_channel/write_floorplan.tcl

$(CHANNEL)/floorplan.sha: $(CHANNEL)/synth/dcc_channel.v FORCE
	@$(call stamp,$@,$< constraints/dcc_channel.sdc $(CHANNEL_FLOORPLAN) tools/flow.mk,)

$(CHANNEL)/floorplan.done: $(CHANNEL)/floorplan.sha
	$(call layout_floorplan,dcc_channel,$(CHANNEL)/synth/dcc_channel.v,constraints/dcc_channel.sdc)
	cp $(CHANNEL_RESULTS)/2_floorplan.def $(CHANNEL)/floorplan.def
	touch $@

# Pins, scan stitching, global and detailed placement
CHANNEL_PLACE := flow/dcc_channel/pins.tcl flow/dcc_channel/scan_stitch.tcl \
    flow/dcc_channel/release_strips.tcl flow/dcc_channel/report_place.tcl

$(CHANNEL)/place.sha: $(CHANNEL)/floorplan.done FORCE
	@$(call stamp,$@,$(CHANNEL)/floorplan.sha $(CHANNEL_PLACE),)

$(CHANNEL)/place.done: $(CHANNEL)/place.sha
	$(call layout_place,dcc_channel)
	cp $(CHANNEL_RESULTS)/3_place.def $(CHANNEL)/place.def
	cp $(call orfs_reports,dcc_channel)/3_place_timing.rpt $(CHANNEL)/place_timing.rpt
	touch $@

# Clock tree, with the macro clock pins hung on the register tree, and
# timing repair at both corners
CHANNEL_CTS := flow/dcc_channel/cts_before.tcl flow/clock_gates.tcl flow/dcc_channel/scan_reorder.tcl \
    flow/dcc_channel/cts_after.tcl
cts: $(CHANNEL)/cts.done

$(CHANNEL)/cts.sha: $(CHANNEL)/place.done FORCE
	@$(call stamp,$@,$(CHANNEL)/place.sha $(CHANNEL_CTS),)

$(CHANNEL)/cts.done: $(CHANNEL)/cts.sha
	$(call layout_stage,dcc_channel,cts,do-cts)
	@grep -E "^(Core flops|Macro clock |worst slack)" build/dcc_channel/cts.log
	touch $@

# Global and detailed routing, fill cells
route: $(CHANNEL)/route.done

$(CHANNEL)/route.sha: $(CHANNEL)/cts.done FORCE
	@$(call stamp,$@,$(CHANNEL)/cts.sha flow/dcc_channel/route_layers.tcl,)

$(CHANNEL)/route.done: $(CHANNEL)/route.sha
	$(call layout_stage,dcc_channel,route,do-route)
	@mkdir -p $(CHANNEL)/route
	cp $(CHANNEL_RESULTS)/5_route.odb $(CHANNEL)/route/routed.odb
	touch $@

# ECO on the routed database: a delay buffer before the clock buffer of
# each macro that leads the flops' mean by more than 50 ps as this session
# reads it (about 40 ps in the flat clock report), a driver beside every
# output pin whose driver stands farther than 80 um from it, then slew and
# hold at both corners on the extracted wires, with the AXI outputs aimed
# 15 ps inside their budget (constraints/dcc_channel_eco.sdc). It writes
# the database that the final stage reads, and the routed start as DEF for
# sign-off's comparison.
FILL_CELLS := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
    DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
# The cells that the flow's settings bar, barred in the ECO too
ECO_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
CHANNEL_ECO_SETTINGS := ECO_DONT_USE="$(ECO_DONT_USE)" ECO_TOP_LAYER=M6 ECO_HOLD_MARGIN=0 ECO_SETUP_MARGIN=0 ECO_PORT_REACH=80 ECO_PORT_BUFFER=BUFx4_ASAP7_75t_SL ECO_MACRO_LEAD=50 ECO_MACRO_DELAY_CELL=BUFx2_ASAP7_75t_SL

CHANNEL_ECO_SDC := constraints/dcc_channel.sdc constraints/dcc_channel_eco.sdc

eco: $(CHANNEL)/eco.done

$(CHANNEL)/eco.sha: $(CHANNEL)/route.done FORCE
	@$(call stamp,$@,$(CHANNEL)/route.sha flow/eco.tcl $(CHANNEL_ECO_SDC),$(CHANNEL_ECO_SETTINGS) $(FILL_CELLS))

$(CHANNEL)/eco.done: $(CHANNEL)/eco.sha
	$(call layout_session,flow/eco.tcl,$(CHANNEL)/eco.log,\
	    ECO_INPUT=$(CHANNEL)/route/routed.odb ECO_OUTPUT=$(CHANNEL_RESULTS)/5_route.odb \
	    ECO_START=$(CHANNEL)/route/routed.def ECO_DIR=$(CHANNEL)/eco ECO_SDC="$(CHANNEL_ECO_SDC)" \
	    $(CHANNEL_ECO_SETTINGS) FILL_CELLS="$(FILL_CELLS)")
	@grep -E "^(ECO|worst slack)" $(CHANNEL)/eco.log
	touch $@

# Final database, netlist, DEF and GDS
final: $(CHANNEL)/final.done

$(CHANNEL)/final.done: $(CHANNEL)/eco.done
	$(call layout_stage,dcc_channel,final,do-final do-gds)
	@mkdir -p $(CHANNEL)/final
	cp $(CHANNEL_RESULTS)/6_final.def $(CHANNEL)/final/dcc_channel.def
	cp $(CHANNEL_RESULTS)/6_final.gds $(CHANNEL)/final/dcc_channel.gds
	cp $(CHANNEL_RESULTS)/6_final.v $(CHANNEL)/final/dcc_channel.v
	cp $(CHANNEL_RESULTS)/6_final.spef $(CHANNEL)/final/dcc_channel.spef
	touch $@

# Floorplan and scan targets on the placed partition
check-floorplan: $(CHANNEL)/place.done
	CHECK_LEVEL=dcc_channel CHECK_DEF=$(CHANNEL)/place.def CHECK_CONFIG=flow/dcc_channel/config.mk \
	    openroad -exit -no_init scripts/check_floorplan.tcl

# Each bad input must make the floorplan check fail with its message
test-check-floorplan: $(CHANNEL)/place.done
	scripts/test_check_floorplan.sh dcc_channel $(CHANNEL)/place.def flow/dcc_channel/config.mk

# Equivalence of the placed netlist with the RTL
equiv: $(CHANNEL)/place.done
	$(call equivalence,dcc_channel,$(RTL),core_clk ring_clk)

# Each equivalence job must fail on a netlist with one register input
# inverted, here the register behind axi_arready
test-equiv: equiv
	$(call equivalence_fault,dcc_channel,core_clk ring_clk,u_axi.u_ar.allowed)

# Constraints and taps of the placed partition
early: $(CHANNEL)/place.done
	signoff run signoff/dcc_channel.toml --early $(CHANNEL)/place.def

# Picture of the placed partition
picture: $(CHANNEL)/place.done
	PICTURE_DEF=$(CHANNEL)/place.def PICTURE_FILE=$(CHANNEL)/place.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init scripts/picture.tcl

# Gate-level simulations of the final netlists: a scan shift through every
# chain, and the control outputs after reset from an unknown state. The
# bad-input cases break one chain or one output's reset.
.PHONY: scan-shift-channel scan-shift-top reset-x-channel reset-x-top test-scan-shift test-reset-x
CHANNEL_NETLIST := $(CHANNEL)/final/dcc_channel.v
TOP_NETLIST := $(TOP)/final/dcc_top.v

scan-shift-channel: $(CHANNEL)/final.done
	GATESIM="$(GATESIM)" scripts/scan_shift.py $(CHANNEL_NETLIST) --top dcc_channel --work build/gatesim/scan_shift_dcc_channel

scan-shift-top: $(TOP)/final.done
	GATESIM="$(GATESIM)" scripts/scan_shift.py $(TOP_NETLIST) $(CHANNEL_NETLIST) --top dcc_top --work build/gatesim/scan_shift_dcc_top

test-scan-shift: $(CHANNEL)/final.done
	GATESIM="$(GATESIM)" scripts/test_scan_shift.sh dcc_channel $(CHANNEL_NETLIST)

reset-x-channel: $(CHANNEL)/final.done
	GATESIM="$(GATESIM)" scripts/reset_x.py $(CHANNEL_NETLIST) --top dcc_channel --work build/gatesim/reset_x_dcc_channel

reset-x-top: $(TOP)/final.done
	GATESIM="$(GATESIM)" scripts/reset_x.py $(TOP_NETLIST) $(CHANNEL_NETLIST) --top dcc_top --work build/gatesim/reset_x_dcc_top

test-reset-x: $(CHANNEL)/final.done
	GATESIM="$(GATESIM)" scripts/test_reset_x.sh dcc_channel $(CHANNEL_NETLIST)

# Protocol models
model:
	$(MAKE) -C model

# Top level
include Makefile.top

# Continuous integration: each check runs under scripts/listed.sh, which
# lets a failure pass only where signoff/pending lists it, with its figure
.PHONY: ci ci-function ci-channel ci-top test-scripts
ci: test-scripts ci-function ci-channel ci-top
	@echo "ci: all checks ran"

# Own checks on their bad and good inputs
test-scripts:
	scripts/test_scripts.sh

ci-function:
	scripts/listed.sh signoff_dcc_channel_function \
	    signoff run signoff/dcc_channel.toml --only lock,design,bench,mutants,coverage -j 8 \
	    --out build/signoff/ci_dcc_channel
	scripts/listed.sh signoff_dcc_top_function \
	    signoff run signoff/dcc_top.toml --only lock,design,bench,mutants,coverage -j 8 \
	    --out build/signoff/ci_dcc_top
	scripts/listed.sh whitebox_pair_off $(MAKE) --no-print-directory whitebox
	scripts/listed.sh whitebox_check_case sh -c '! $(MAKE) --no-print-directory whitebox-wrong'
	scripts/listed.sh width_bench $(MAKE) --no-print-directory width-bench

ci-channel: place
	scripts/listed.sh floorplan_dcc_channel $(MAKE) --no-print-directory check-floorplan
	scripts/listed.sh floorplan_check_cases $(MAKE) --no-print-directory test-check-floorplan
	scripts/listed.sh placed_timing_dcc_channel scripts/placed_slack.sh $(CHANNEL)/place_timing.rpt -47
	scripts/listed.sh slvt_share_dcc_channel scripts/slvt_share.sh $(CHANNEL)/place.def 28
	scripts/listed.sh equivalence_dcc_channel $(MAKE) --no-print-directory equiv
	scripts/listed.sh equivalence_check_cases $(MAKE) --no-print-directory test-equiv
	scripts/listed.sh early_dcc_channel $(MAKE) --no-print-directory early

ci-top: top-synth
	$(MAKE) --no-print-directory top-place CHANNEL_LAYOUT=$(CHANNEL)/place.def CHANNEL_SPEF=
	scripts/listed.sh early_dcc_top \
	    signoff run signoff/dcc_top.toml --early $(TOP)/place.def --out build/signoff/ci_dcc_top_early

# Sign-off from a clean checkout: both levels to GDS, the sign-off command
# on each level, the partition before the top, and the project's own
# checks of what it does not measure. Every step runs; each failure must
# stand in signoff/pending, and the target fails at the end otherwise.
SIGNOFF_STEPS := signoff_dcc_channel signoff_dcc_top scan_shift_dcc_channel scan_shift_dcc_top \
    four_state_reset_dcc_channel four_state_reset_dcc_top flat_timing flat_clock cell_shares \
    ir_drop_sum floorplan_dcc_channel floorplan_dcc_top
signoff: final top-final
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	    scripts/listed.sh $$step $(MAKE) --no-print-directory own-$$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: unlisted failures:$$failed"; false; fi
	@echo "make signoff: every step ran; open items stand in signoff/pending"

.PHONY: own-signoff_dcc_channel own-signoff_dcc_top own-scan_shift_dcc_channel own-scan_shift_dcc_top \
    own-four_state_reset_dcc_channel own-four_state_reset_dcc_top own-flat_timing own-flat_clock \
    own-cell_shares own-ir_drop_sum own-floorplan_dcc_channel own-floorplan_dcc_top
own-signoff_dcc_channel:
	signoff run signoff/dcc_channel.toml -j 8 --record
own-signoff_dcc_top:
	signoff run signoff/dcc_top.toml -j 8 --record
own-scan_shift_dcc_channel: scan-shift-channel
own-scan_shift_dcc_top: scan-shift-top
own-four_state_reset_dcc_channel: reset-x-channel
own-four_state_reset_dcc_top: reset-x-top
own-floorplan_dcc_channel: check-floorplan
own-floorplan_dcc_top: check-top-floorplan

# Flat timing and the flat clock report: the top's final netlist with the
# partition's in each copy, and each level's extracted parasitics from its
SIGNOFF_OUT := build/signoff
# sign-off run, in one session for each mode and corner
flat_settings = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
    FLAT_TOP_NETLIST=$(SIGNOFF_OUT)/dcc_top/layout/final.v FLAT_CHANNEL_NETLIST=$(SIGNOFF_OUT)/dcc_channel/layout/final.v \
    FLAT_TOP_SPEF=$(SIGNOFF_OUT)/dcc_top/parasitics/$(3).spef FLAT_CHANNEL_SPEF=$(SIGNOFF_OUT)/dcc_channel/parasitics/$(3).spef \
    FLAT_SDC="constraints/dcc_top_$(1).sdc constraints/dcc_flat.sdc" FLAT_REPORT_DIR=build/flat/$(4)_$(1)_$(2)
own-flat_timing:
	@status=0; for run in "func slow SS" "func fast FF" "shift slow SS" "shift fast FF"; do \
	    set -- $$run; \
	    env $(call flat_settings,$$1,$$2,$$3,timing) $(CHECK_SESSION) scripts/flat_timing.tcl || status=1; \
	done; exit $$status
own-flat_clock:
	@status=0; for run in "func slow SS" "func fast FF"; do \
	    set -- $$run; \
	    env $(call flat_settings,$$1,$$2,$$3,clock) $(CHECK_SESSION) scripts/flat_clock.tcl || status=1; \
	done; exit $$status

# Hold-buffer and SLVT shares and the partition's utilization as its
# floorplan is sized (the routed figure beside it), and the
# static IR drop of both levels added per rail
own-cell_shares:
	python3 scripts/cell_shares.py $(PLATFORM_DIR) $(CHANNEL)/final/dcc_channel.def $(TOP)/final/dcc_top.def \
	    --floorplan $(CHANNEL)/floorplan.def --utilization 53:55
own-ir_drop_sum:
	python3 scripts/ir_drop_sum.py $(SIGNOFF_OUT)/dcc_channel/report.json $(SIGNOFF_OUT)/dcc_top/report.json

# Hand-off views
include Makefile.handoff

# White-box run of the pairing switch. The sign-off testbench never
# reaches inside the partition, so the merge decision that meets the
# landing of the core's copy of pair_off runs in a testbench of its own,
# which forces u_ring_node.cfg_pair_off at each edge from three before a
# merge decision to three after it.
.PHONY: whitebox whitebox-wrong width-bench
WHITEBOX := build/whitebox
WHITEBOX_FILES := models/fakeram7_64x256.sv models/fakeregfile_128x64.sv \
    $(addprefix rtl/,dcc_pkg.sv dcc_sync.sv dcc_reset_sync.sv dcc_clock_gate.sv dcc_sram_64x256.sv \
    dcc_rf_128x64.sv dcc_skid_buffer.sv dcc_queue.sv dcc_first_one.sv dcc_ring_node.sv dcc_block_parser.sv \
    dcc_decompress.sv dcc_compress.sv dcc_axi_if.sv dcc_read_track.sv dcc_hazard.sv dcc_staging.sv \
    dcc_victim.sv dcc_hbm_if.sv dcc_mem_if.sv dcc_channel.sv) \
    tb/dcc_ref_pkg.sv tb/dcc_bench_pkg.sv tb/dcc_axi_manager.sv tb/dcc_hbm_model.sv tb/dcc_mem_model.sv \
    tb/dcc_ring_driver.sv models/ICGx1_ASAP7_75t_R.sv tb/dcc_channel_whitebox_tb.sv

# Run the white-box testbench, and pass only on its exit status together
# with its own PASS line
# $(call whitebox_run,NAME,PLUSARGS)
whitebox_run = mkdir -p $(WHITEBOX) && printf '%s\n' $(WHITEBOX_FILES) > $(WHITEBOX)/files.f && \
    { $(subst {top},dcc_channel_whitebox_tb,$(subst {files},$(WHITEBOX)/files.f,$(GATESIM))) $(2) \
      > $(WHITEBOX)/$(1).log 2>&1; status=$$?; } ; \
    grep -E '^(whitebox|WHITEBOX|ERROR)' $(WHITEBOX)/$(1).log; \
    if [ $$status -eq 0 ] && grep -q '^WHITEBOX PASS' $(WHITEBOX)/$(1).log && \
       ! grep -q '^WHITEBOX FAIL' $(WHITEBOX)/$(1).log; then \
        echo "$(1): PASS"; \
    else \
        echo "$(1): FAIL, see $(WHITEBOX)/$(1).log"; exit 1; \
    fi

whitebox:
	@$(call whitebox_run,whitebox,)

# The same run told to expect the opposite outcome at every offset but the
# merge decision's own edge, so it must end in FAIL
whitebox-wrong:
	@$(call whitebox_run,whitebox-wrong,+wrong_expectation)

# The partition at the other compressor widths. Sign-off's bench runs the
# partition as built, at 32 bytes, so the write rate at 16 and 64 bytes
# runs in a testbench of its own that sets the width.
WIDTH := build/width

width-bench:
	@mkdir -p $(WIDTH); status=0; for bytes in 16 64; do \
	    $(subst {top},dcc_channel_width_tb,$(subst {files},tb/dcc_channel_width_tb.f,$(GATESIM))) \
	        -GCOMPRESS_BYTES=$$bytes +test=write_rate > $(WIDTH)/width_$$bytes.log 2>&1; run=$$?; \
	    grep -E '^(write_rate|ERROR)' $(WIDTH)/width_$$bytes.log; \
	    if [ $$run -eq 0 ] && grep -q '^BENCH PASS' $(WIDTH)/width_$$bytes.log; then \
	        echo "width-bench $$bytes bytes: PASS"; \
	    else \
	        echo "width-bench $$bytes bytes: FAIL, see $(WIDTH)/width_$$bytes.log"; status=1; \
	    fi; \
	done; exit $$status
