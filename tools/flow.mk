# Synthesis, layout and equivalence tools

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SYNTH_EXE := /usr/local/bin/gatesyn
LAYOUT_EXE := /usr/local/bin/laypnr
EQUIV_EXE := /usr/local/bin/eqcheck
LAYOUT_CORES ?= 8

# Synthesis at the slow corner, thresholds in order of preference
SYNTH_VT := RVT LVT SLVT
SYNTH_MACROS := fakeram7_64x256 fakeregfile_128x64

# $(call synthesize,top,out,sdc,sources)
define synthesize
	@mkdir -p $(2)
	env SYNTH_THREADS=8 PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_VT="$(SYNTH_VT)" \
	    SYNTH_MACROS="$(SYNTH_MACROS)" \
	    $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) $(4) \
	    > $(2)/synth.log 2>&1 || (tail -30 $(2)/synth.log; false)
	@grep -E "^(cells|registers|area|worst slack|total negative slack)" $(2)/synth.log
endef

# ORFS on the layout tool, one level at a time; $(1) is the level
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
    WORK_HOME=$(CURDIR)/build/$(1)/orfs \
    OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_CORES)
orfs_results = build/$(1)/orfs/results/asap7/$(1)/base
orfs_logs = build/$(1)/orfs/logs/asap7/$(1)/base
orfs_reports = build/$(1)/orfs/reports/asap7/$(1)/base

# $(call layout_floorplan,level,netlist,sdc): netlist to power grid. The
# macros' one Liberty view is read at both corners, which is reported as
# STA-1140 and is expected.
define layout_floorplan
	@mkdir -p $(call orfs_results,$(1))
	cp $(2) $(call orfs_results,$(1))/1_2_yosys.v
	cp $(3) $(call orfs_results,$(1))/1_2_yosys.sdc
	$(call orfs,$(1)) do-1_synth do-floorplan > build/$(1)/floorplan.log 2>&1 \
	    || (tail -40 build/$(1)/floorplan.log; false)
	@! grep -E "^\[(WARNING|ERROR) (STA|ORD)-" $(call orfs_logs,$(1))/1_synth.log | grep -v "STA-1140" \
	    || (echo "constraints name objects that do not exist"; false)
	@grep -E "^(Macro |Scan swap: [0-9])" build/$(1)/floorplan.log
endef

# $(call layout_place,level): power grid to detailed placement
define layout_place
	$(call orfs,$(1)) do-place > build/$(1)/place.log 2>&1 \
	    || (tail -40 build/$(1)/place.log; false)
	@grep -E "^(Pins|Scan chain|Placed timing)" build/$(1)/place.log
endef


# $(call layout_stage,level,name,targets): later stages of the flow, each
# from the database that the stage before it saved
define layout_stage
	$(call orfs,$(1)) $(3) > build/$(1)/$(2).log 2>&1 \
	    || (tail -40 build/$(1)/$(2).log; false)
endef
