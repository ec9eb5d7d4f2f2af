# Testbench at every tap count

BENCH_SIM ?= poppy
BENCH_TAPS ?= 2 3 4
BENCH_DIR ?= build/bench_taps
BENCH_THREADS ?= 4
BENCH_CASES ?= tests/cases/runs.txt
BENCH_PERIOD ?= +period_ns=0.888889
BENCH_CELLS ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_SOURCES = $(filter-out rtl/rxeq_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/models/*.sv))
BENCH_FILES = tb/rxeq_model.sv tb/rxeq_tb.sv
BENCH_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD --x-initial unique --x-assign unique --top-module rxeq_tb -j $(BENCH_THREADS)

.PHONY: bench-taps $(addprefix bench-taps-,$(BENCH_TAPS))

bench-taps: $(addprefix bench-taps-,$(BENCH_TAPS))
	@echo "bench-taps: every run passed at TAPS $(BENCH_TAPS)"

# Build one tap count from a copy of the package, then run every case
define bench_taps_rule
bench-taps-$(1):
	@mkdir -p $(BENCH_DIR)/$(1)
	@sed 's/localparam int TAPS = [0-9]*;/localparam int TAPS = $(1);/' rtl/rxeq_pkg.sv > $(BENCH_DIR)/$(1)/rxeq_pkg.sv
	@echo "bench-taps: building at TAPS $(1)"
	@$(BENCH_SIM) verilate $(BENCH_FLAGS) -GTAPS=$(1) --Mdir $(BENCH_DIR)/$(1)/obj -o bench \
	  $(BENCH_DIR)/$(1)/rxeq_pkg.sv $(BENCH_SOURCES) -v $(BENCH_CELLS) $(BENCH_FILES) \
	  > $(BENCH_DIR)/$(1)/build.log 2>&1 || { grep -A3 "%Error" $(BENCH_DIR)/$(1)/build.log | head -40; exit 1; }
	@failed=0; \
	while read -r args; do \
	  case "$$$$args" in ''|'#'*) continue ;; esac; \
	  name=$$$$(echo $$$$args | tr -d '+' | tr ' =' '_-'); \
	  $(BENCH_DIR)/$(1)/obj/bench $$$$args $(BENCH_PERIOD) > $(BENCH_DIR)/$(1)/$$$$name.log 2>&1; \
	  verdict=$$$$(grep -v -E '^- |^FIGURE ' $(BENCH_DIR)/$(1)/$$$$name.log | grep -v '^ *$$$$' | tail -1); \
	  if [ "$$$$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' $(BENCH_DIR)/$(1)/$$$$name.log; then \
	    echo "bench-taps: TAPS $(1) $$$$args passed"; \
	  else \
	    echo "bench-taps: TAPS $(1) $$$$args FAILED, see $(BENCH_DIR)/$(1)/$$$$name.log"; \
	    grep -m 3 -E 'mismatch|BENCH FAIL' $(BENCH_DIR)/$(1)/$$$$name.log | sed 's/^/  /'; \
	    failed=1; \
	  fi; \
	done < $(BENCH_CASES); \
	exit $$$$failed
endef

$(foreach taps,$(BENCH_TAPS),$(eval $(call bench_taps_rule,$(taps))))

# Both resets from an unknown state at every tap count, in four states
RESET_DIR ?= build/reset_x
RESET_BENCH = tests/reset/reset_x_tb.sv

.PHONY: reset-x

reset-x:
	@failed=0; \
	for taps in $(BENCH_TAPS); do \
	  mkdir -p $(RESET_DIR)/$$taps; \
	  sed "s/localparam int TAPS = [0-9]*;/localparam int TAPS = $$taps;/" rtl/rxeq_pkg.sv > $(RESET_DIR)/$$taps/rxeq_pkg.sv; \
	  echo "reset-x: TAPS $$taps"; \
	  $(BENCH_SIM) sim --timescale 1ns/1ps --top reset_x_tb $(RESET_DIR)/$$taps/rxeq_pkg.sv $(BENCH_SOURCES) \
	    -v $(BENCH_CELLS) $(RESET_BENCH) > $(RESET_DIR)/$$taps/run.log 2>&1; \
	  status=$$?; \
	  grep -E "reset:|RESET" $(RESET_DIR)/$$taps/run.log | sed 's/^/  /'; \
	  if [ $$status -ne 0 ] || ! grep -q "^RESET PASS" $(RESET_DIR)/$$taps/run.log; then \
	    echo "reset-x: TAPS $$taps FAILED, see $(RESET_DIR)/$$taps/run.log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
