# White-box run of the pairing switch

# The sign-off testbench never reaches inside the partition, so the merge
# decision that meets the landing of the core's copy of pair_off runs in a
# testbench of its own, which forces u_ring_node.cfg_pair_off at each edge
# from three before a merge decision to three after it.

.PHONY: eco-whitebox eco-whitebox-wrong

WHITEBOX := build/eco/pair_off/whitebox
WHITEBOX_TOP := dcc_channel_whitebox_tb
WHITEBOX_RTL := $(addprefix build/eco/pair_off/rtl/,dcc_pkg.sv dcc_sync.sv dcc_reset_sync.sv \
    dcc_clock_gate.sv dcc_sram_64x256.sv dcc_rf_128x64.sv dcc_skid_buffer.sv dcc_queue.sv \
    dcc_first_one.sv dcc_ring_node.sv dcc_block_parser.sv dcc_decompress.sv dcc_compress.sv \
    dcc_axi_if.sv dcc_read_track.sv dcc_hazard.sv dcc_staging.sv dcc_victim.sv dcc_hbm_if.sv \
    dcc_mem_if.sv dcc_channel.sv)
WHITEBOX_BENCH := $(addprefix build/eco/pair_off/tb/,dcc_ref_pkg.sv dcc_bench_pkg.sv \
    dcc_axi_manager.sv dcc_hbm_model.sv dcc_mem_model.sv dcc_ring_driver.sv) \
    models/ICGx1_ASAP7_75t_R.sv build/eco/pair_off/tb/$(WHITEBOX_TOP).sv
WHITEBOX_FILES := models/fakeram7_64x256.sv models/fakeregfile_128x64.sv $(WHITEBOX_RTL) \
    $(WHITEBOX_BENCH)

# Run the white-box testbench with the simulator's command from tools/, and
# pass only on its exit status together with its own PASS line
# $(call whitebox_run,NAME,PLUSARGS)
whitebox_run = mkdir -p $(WHITEBOX) && printf '%s\n' $(WHITEBOX_FILES) > $(WHITEBOX)/files.f && \
    { $(subst {top},$(WHITEBOX_TOP),$(subst {files},$(WHITEBOX)/files.f,$(GATESIM))) $(2) \
      > $(WHITEBOX)/$(1).log 2>&1; status=$$?; } ; \
    grep -E '^(whitebox|WHITEBOX|ERROR)' $(WHITEBOX)/$(1).log; \
    if [ $$status -eq 0 ] && grep -q '^WHITEBOX PASS' $(WHITEBOX)/$(1).log && \
       ! grep -q '^WHITEBOX FAIL' $(WHITEBOX)/$(1).log; then \
        echo "$(1): PASS"; \
    else \
        echo "$(1): FAIL, see $(WHITEBOX)/$(1).log"; exit 1; \
    fi

eco-whitebox: build/eco/pair_off/sources.done
	@$(call whitebox_run,eco-whitebox,)

# The same run told to expect the opposite outcome at every offset but the
# merge decision's own edge, so it must end in FAIL
eco-whitebox-wrong: build/eco/pair_off/sources.done
	@$(call whitebox_run,eco-whitebox-wrong,+wrong_expectation)
