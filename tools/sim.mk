SIM_ENGINES ?=
SIM_BUILD   ?= build/tb$(if $(SIM_ENGINES),_e$(SIM_ENGINES))
SIM_THREADS ?= 3
SIM_SEED    ?= 1
SIM_PERIOD  ?= 8
SIM_CASES   ?= tests/cases
SIM_TESTS   ?= workload multipath noisy one_burst two_bursts backpressure known same_tag sequence core_reset apb_reset registers

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

KIT_FILES ?= \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(CELL_MODELS)/sg13g2_udp.v \
  $(CELL_MODELS)/sg13g2_stdcell.v

RTL_FILES ?= rtl/mlse_pkg.sv $(filter-out rtl/mlse_pkg.sv,$(sort $(wildcard rtl/*.sv)))

TB_TOP   := peridot_mlse_tb
TB_FILES := tb/peridot_mlse_tb_port_check.sv tb/peridot_mlse_tb_apb_check.sv tb/peridot_mlse_tb.sv

SIM_SOURCES = $(KIT_FILES) $(RTL_FILES) $(TB_FILES)
SIM_PLUSARGS = +cases=$(SIM_CASES) +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD)

# an engine count other than the package default; a build folder of its own keeps binaries apart
SIM_DEFINES = $(if $(SIM_ENGINES),-DMLSE_ENGINES=$(SIM_ENGINES))

VERILATOR_FLAGS ?= --binary --timing --timescale 1ns/1ps -DFUNCTIONAL $(SIM_DEFINES) -Wno-fatal -Wno-lint -Wno-style \
  --top-module $(TB_TOP) --Mdir $(SIM_BUILD)/verilator --build-jobs $(SIM_THREADS) -o $(TB_TOP)

POPPY_FLAGS ?= --top $(TB_TOP) --timescale 1ns/1ps -DFUNCTIONAL $(SIM_DEFINES) --threads 1 --build-threads $(SIM_THREADS) \
  --cache $(SIM_BUILD)/poppy --seed $(SIM_SEED)

SIM_BINARY := $(SIM_BUILD)/verilator/$(TB_TOP)

# a run passes when it exits cleanly and its last line, apart from the simulator's report, is BENCH PASS
define sim_judge
code=$$?; \
last=$$(grep -v '^- ' $(1) | tail -1); \
if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1); then \
  printf '%-14s pass %6d ms\n' $$test $$(( ($$(date +%s%N) - start) / 1000000 )); \
else \
  printf '%-14s FAIL %6d ms  %s\n' $$test $$(( ($$(date +%s%N) - start) / 1000000 )) "$$(grep -m1 'BENCH FAIL' $(1))"; \
  failed="$$failed $$test"; \
fi
endef

.PHONY: sim-build sim-run sim-poppy sim-xcheck sim-clean bench-e8

$(SIM_BINARY): $(SIM_SOURCES)
	@mkdir -p $(SIM_BUILD)
	verilator $(VERILATOR_FLAGS) $(SIM_SOURCES) > $(SIM_BUILD)/verilator_build.log 2>&1 || \
	  (tail -40 $(SIM_BUILD)/verilator_build.log; exit 1)

sim-build: $(SIM_BINARY)

sim-run: $(SIM_BINARY)
	@mkdir -p $(SIM_BUILD)/logs
	@failed=""; \
	for test in $(SIM_TESTS); do \
	  start=$$(date +%s%N); \
	  $(SIM_BINARY) +test=$$test $(SIM_PLUSARGS) > $(SIM_BUILD)/logs/$$test.log 2>&1; \
	  $(call sim_judge,$(SIM_BUILD)/logs/$$test.log); \
	done; \
	for test in $(SIM_TESTS); do grep -h '^FIGURE' $(SIM_BUILD)/logs/$$test.log; done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

sim-poppy:
	@mkdir -p $(SIM_BUILD)/logs
	@failed=""; \
	for test in $(SIM_TESTS); do \
	  start=$$(date +%s%N); \
	  poppy sim $(POPPY_FLAGS) $(SIM_SOURCES) +test=$$test $(SIM_PLUSARGS) > $(SIM_BUILD)/logs/poppy_$$test.log 2>&1; \
	  $(call sim_judge,$(SIM_BUILD)/logs/poppy_$$test.log); \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# registers and memories start unknown, and no control output may be X or Z once reset has acted
sim-xcheck:
	@mkdir -p $(SIM_BUILD)/logs
	@failed=""; \
	test=xcheck; \
	start=$$(date +%s%N); \
	poppy sim $(POPPY_FLAGS) $(SIM_SOURCES) +test=xprop $(SIM_PLUSARGS) > $(SIM_BUILD)/logs/poppy_xcheck.log 2>&1; \
	$(call sim_judge,$(SIM_BUILD)/logs/poppy_xcheck.log); \
	[ -z "$$failed" ]

sim-clean:
	rm -rf $(SIM_BUILD)/verilator $(SIM_BUILD)/poppy $(SIM_BUILD)/logs

# every run at eight engines
bench-e8:
	$(MAKE) --no-print-directory sim-run SIM_ENGINES=8

# unit testbenches; their four-state runs take the simulator's command line from here
UNIT_SIMULATOR ?= poppy sim

.PHONY: unit-tests
unit-tests:
	bash tests/unit/datapath/run.sh
	bash tests/unit/engine/run.sh
	SIMULATOR="$(UNIT_SIMULATOR)" bash tests/unit/engine/run.sh
	SIMULATOR="$(UNIT_SIMULATOR)" bash tests/unit/apb/run.sh
