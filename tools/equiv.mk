# Equivalence checker

# $(call equivalence,level,sources,clocks[,folder,synthesis folder,layout
# database,layout name]): the RTL against the synthesized netlist, then that
# netlist against the layout's, by default the placed one. Both netlists
# lose the scan outputs, so that the second job's golden is the first
# one's candidate. The checker refuses linked paths and inputs in its own
# folder, so it runs in the real build folder with its inputs one folder
# below.
EQUIV_LIBS = $(foreach vt,$(SYNTH_VT),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
    $(foreach macro,$(SYNTH_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
equiv_folder = $(or $(4),build/$(1)/equiv)
equiv_synth = $(or $(5),build/$(1)/synth)
equiv_layout = $(or $(6),$(call orfs_results,$(1))/3_place.odb)
equiv_name = $(or $(7),place)
define equivalence
	@rm -rf $(call equiv_folder,$(1),$(2),$(3),$(4)) && mkdir -p $(call equiv_folder,$(1),$(2),$(3),$(4))/ref
	$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(call equiv_folder,$(1),$(2),$(3),$(4))/ref/findings.txt \
	    -o $(call equiv_folder,$(1),$(2),$(3),$(4))/ref/$(1).v $(2) \
	    > $(call equiv_folder,$(1),$(2),$(3),$(4))/ref.log 2>&1 \
	    || (tail -20 $(call equiv_folder,$(1),$(2),$(3),$(4))/ref.log; false)
	$(call equivalence_netlist,$(1),$(call equiv_synth,$(1),$(2),$(3),$(4),$(5))/$(1).v,synth,$(call equiv_folder,$(1),$(2),$(3),$(4)))
	$(call equivalence_netlist,$(1),$(call equiv_layout,$(1),$(2),$(3),$(4),$(5),$(6)),$(call equiv_name,$(1),$(2),$(3),$(4),$(5),$(6),$(7)),$(call equiv_folder,$(1),$(2),$(3),$(4)))
	cp -r $(call equiv_synth,$(1),$(2),$(3),$(4),$(5))/stages $(call equiv_folder,$(1),$(2),$(3),$(4))/stages
	$(call equivalence_job,$(1),$(call equiv_folder,$(1),$(2),$(3),$(4)),rtl,$(3),0)
	$(call equivalence_job,$(1),$(call equiv_folder,$(1),$(2),$(3),$(4)),layout,$(3),0,$(call equiv_name,$(1),$(2),$(3),$(4),$(5),$(6),$(7)))
endef

# $(call equivalence_netlist,level,input,name[,folder]): the input without
# its scan outputs, as name/level.v in the equivalence folder
define equivalence_netlist
	@mkdir -p $(or $(4),build/$(1)/equiv)/$(3)
	EQUIV_INPUT=$(2) EQUIV_OUTPUT=$(or $(4),build/$(1)/equiv)/$(3)/$(1).v PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYOUT_EXE) -exit -no_init flow/$(1)/write_equiv_netlist.tcl \
	    > $(or $(4),build/$(1)/equiv)/$(3).log 2>&1 || (tail -20 $(or $(4),build/$(1)/equiv)/$(3).log; false)
endef

# $(call equivalence_job,level,folder,job,clocks,status[,layout name]): one
# job, which fails unless the checker exits with the given status
define equivalence_job
	sed -e 's|@TOP@|$(1)|g' -e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(strip $(4)))|' \
	    -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|' -e 's|@LAYOUT@|$(or $(6),place)|' \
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
