# Top-level testbench: tb-top (short suites, both SKUs), tb-rate (full length),
# tb-long (race suites on more seeds), tb-self

# a testbench built at another flow count keeps its own folder
TB_DIR      = $(BUILD)/tb$(filter-out 512,$(FLOWS))
TB_PKG      = rtl/common/tlsr_pkg.sv $(filter-out rtl/common/tlsr_pkg.sv,$(shell grep -l '^package' $(sort $(wildcard rtl/*/*.sv))))
TB_RTL      = $(TB_PKG) $(filter-out $(TB_PKG) rtl/top/ecp5/%,$(sort $(wildcard rtl/*/*.sv rtl/*/*/*.sv)))
TB_SV       = $(sort $(wildcard tb/models/*.sv)) tb/top/qspi_master.sv tb/top/tb_top.sv
TB_CPP      = tb/top/tb_proc.cpp tb/top/tb_suite.cpp tb/top/tb_dpi.cpp ref/tlsr_ref.cpp
TB_HEADERS  = tb/top/tb_proc.h tb/top/tb_suite.h ref/tlsr_ref.h
TB_JOBS    ?= 4
TB_ARGS    ?=
TB_SUITES  ?= smoke flows512 short stalls errors drift reset_core reset_io reset_io_prep reset_rx0 reset_rx1 reset_rx2 rxc keyswitch \
              keyupdate_closed keyupdate_twice loss_keyswitch partials window_hang oneway restart_leave \
              stale_job update_lands_idle install_tag result_queue dispatch_epoch limit_resend span_pairs switch_late \
              release_walk result_full dr15 resume_running peer_epoch restart_fields goback_ack \
              restart_window restart_events io_reset_repeat core_reset_rows sram_parity status_restart
TB_SKUS    ?= A B
TB_RATES   ?= rate_aes128_1 rate_aes128_64 rate_aes128_full rate_aes256_1 rate_aes256_64 rate_aes256_full \
              B:rate_chacha_1 B:rate_chacha_64 B:rate_chacha_full rate_mixed_1 rate_mixed_64 rate_mixed_full \
              rate_random rate_rxc_stop rate_light rate_fairness rate_keyupdate B:rate_chacha_1_spread/20
TB_RACES    = stale_job dispatch_epoch restart_leave oneway loss_keyswitch install_tag result_queue reset_io_prep \
              update_lands_idle partials keyupdate_twice
TB_LONG    ?= $(foreach seed,2 3 4 5 6 7 8 9,$(addsuffix /$(seed),$(TB_RACES)))
TB_VFLAGS   = --binary --timing -j $(TB_JOBS) --top-module tb_top -Wno-fatal -Wno-lint -Wno-style \
              --timescale 1ps/1ps -GFLOWS=$(FLOWS) \
              -CFLAGS "-std=c++17 -O1 -I$(abspath ref) -I$(abspath tb/top)" -LDFLAGS -lcrypto \
              -MAKEFLAGS OPT_FAST=-O1

.PHONY: tb-top tb-rate tb-long tb-self tb-build tb-force

# The signature changes only when the list or the content of the inputs does.
$(TB_DIR)/inputs.sig: tb-force
	@mkdir -p $(@D)
	@{ echo $(TB_RTL) $(TB_SV) $(TB_CPP) $(FLOWS); sha256sum $(TB_RTL) $(TB_SV) $(TB_CPP) $(TB_HEADERS) mk/tb.mk; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# A build that fails leaves no binary, so its suites run as failures. The
# object directory is emptied first, because Verilator does not see our
# headers and would link objects built against an older one.
$(TB_DIR)/sku%/Vtb_top: $(TB_DIR)/inputs.sig
	@rm -rf $(@D)
	@mkdir -p $(@D)
	-verilator $(TB_VFLAGS) -GSKU=$(if $(filter B,$*),1,0) --Mdir $(@D) $(TB_PKG) \
	  $(filter-out $(TB_PKG),$(TB_RTL)) $(TB_SV) $(abspath $(TB_CPP)) > $(@D)/build.log 2>&1 \
	  || { echo "tb: SKU $* does not build, see $(@D)/build.log"; grep -m 20 -E '%Error' $(@D)/build.log; }

tb-build: $(foreach s,$(TB_SKUS),$(TB_DIR)/sku$(s)/Vtb_top)

tb-top: tb-build
	TB_ARGS="$(TB_ARGS)" tb/top/run_suites.sh $(TB_DIR) "$(TB_SKUS)" "$(TB_SUITES)" $(TB_JOBS)

tb-rate: tb-build
	TB_ARGS="$(TB_ARGS)" tb/top/run_suites.sh $(TB_DIR) "$(TB_SKUS)" "$(TB_RATES)" 2

# the directed race suites again on eight more seeds, which move their timing
tb-long: tb-build
	TB_ARGS="$(TB_ARGS)" tb/top/run_suites.sh $(TB_DIR) "$(TB_SKUS)" "$(TB_LONG)" $(TB_JOBS)

# The processor model against a behavioural stand-in of the engine, once
# clean and once with each planted fault, which must fail.
$(TB_DIR)/self/standin: tb/top/self/standin.cpp $(TB_CPP) $(TB_HEADERS)
	@mkdir -p $(@D)
	g++ -std=c++17 -O2 -Wall -Wextra -Iref -Itb/top tb/top/self/standin.cpp \
	  $(filter-out tb/top/tb_dpi.cpp,$(TB_CPP)) -lcrypto -o $@

$(TB_DIR)/self/Vsram_test: tb/models/sram_nobl.sv tb/top/self/sram_test.sv
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal --top-module sram_test --Mdir $(@D)/sram_obj $^ > $(@D)/sram_build.log 2>&1
	cp $(@D)/sram_obj/Vsram_test $@

$(TB_DIR)/self/Vqspi_test: tb/top/qspi_master.sv tb/top/self/qspi_test.sv tb/top/self/qspi_test.cpp
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal --top-module qspi_test --Mdir $(@D)/qspi_obj $(abspath $^) > $(@D)/qspi_build.log 2>&1
	cp $(@D)/qspi_obj/Vqspi_test $@

tb-self: $(TB_DIR)/self/standin $(TB_DIR)/self/Vsram_test $(TB_DIR)/self/Vqspi_test
	tb/top/self/run_self.sh $(TB_DIR)/self
