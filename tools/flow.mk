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

# $(call equivalence,level,sources,clocks): the RTL against the synthesized
# netlist, then that netlist against the placed one. Both netlists lose the
# scan outputs, so that the second job's golden is the first one's
# candidate. The checker refuses linked paths and inputs in its own folder,
# so it runs in the real build folder with its inputs one folder below.
EQUIV_LIBS = $(foreach vt,$(SYNTH_VT),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
    $(foreach macro,$(SYNTH_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
define equivalence
	@rm -rf build/$(1)/equiv && mkdir -p build/$(1)/equiv/ref
	$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings build/$(1)/equiv/ref/findings.txt -o build/$(1)/equiv/ref/$(1).v $(2) \
	    > build/$(1)/equiv/ref.log 2>&1 || (tail -20 build/$(1)/equiv/ref.log; false)
	$(call equivalence_netlist,$(1),build/$(1)/synth/$(1).v,synth)
	$(call equivalence_netlist,$(1),$(call orfs_results,$(1))/3_place.odb,place)
	cp -r build/$(1)/synth/stages build/$(1)/equiv/stages
	$(call equivalence_job,$(1),build/$(1)/equiv,rtl,$(3),0)
	$(call equivalence_job,$(1),build/$(1)/equiv,layout,$(3),0)
endef

# $(call equivalence_netlist,level,input,name): the input without its scan
# outputs, as name/level.v in the equivalence folder
define equivalence_netlist
	@mkdir -p build/$(1)/equiv/$(3)
	EQUIV_INPUT=$(2) EQUIV_OUTPUT=build/$(1)/equiv/$(3)/$(1).v PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYOUT_EXE) -exit -no_init flow/$(1)/write_equiv_netlist.tcl \
	    > build/$(1)/equiv/$(3).log 2>&1 || (tail -20 build/$(1)/equiv/$(3).log; false)
endef

# $(call equivalence_job,level,folder,job,clocks,status): one job, which
# fails unless the checker exits with the given status
define equivalence_job
	sed -e 's|@TOP@|$(1)|g' -e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(strip $(4)))|' \
	    -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|' \
	    tools/equiv_$(3).yaml.in > $(2)/$(3).yaml
	cd $$(realpath $(2)) && echo "Equivalence job $(3) in $$PWD" && \
	    $(EQUIV_EXE) --config $(3).yaml > $(3).log 2>&1; \
	    status=$$?; grep -h "Verdict" $(3).log; \
	    test $$status -eq $(5) || { echo "Equivalence job $(3) ended with exit $$status, not $(5)"; false; }
endef

# $(call equivalence_fault,level,clocks,register): each job must tell a
# netlist with an inverter on the D pin of the register from its golden
define equivalence_fault
	@rm -rf build/$(1)/equiv_fault && mkdir -p build/$(1)/equiv_fault/rtl/synth build/$(1)/equiv_fault/layout/place
	cp -r build/$(1)/equiv/ref build/$(1)/equiv/stages build/$(1)/equiv_fault/rtl
	cp -r build/$(1)/equiv/synth build/$(1)/equiv_fault/layout
	python3 scripts/add_register_fault.py --register '$(3)' \
	    build/$(1)/equiv/synth/$(1).v build/$(1)/equiv_fault/rtl/synth/$(1).v
	python3 scripts/add_register_fault.py --register '$(3)' \
	    build/$(1)/equiv/place/$(1).v build/$(1)/equiv_fault/layout/place/$(1).v
	$(call equivalence_job,$(1),build/$(1)/equiv_fault/rtl,rtl,$(2),1)
	$(call equivalence_job,$(1),build/$(1)/equiv_fault/layout,layout,$(2),1)
endef
comma := ,
space := $(subst x, ,x)

# $(call layout_stage,level,name,targets): later stages of the flow, each
# from the database that the stage before it saved
define layout_stage
	$(call orfs,$(1)) $(3) > build/$(1)/$(2).log 2>&1 \
	    || (tail -40 build/$(1)/$(2).log; false)
endef
