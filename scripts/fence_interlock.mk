# fence on the top's bench under pattern 5 traffic, built and run as the sign-off bench does
FENCE_INTERLOCK_DIR ?= $(BUILD)/fence_interlock
FENCE_TRAFFIC ?= misses

.PHONY: fence-interlock

# The clock gate cell gets its Liberty function, as in the sign-off bench, because the kit's Verilog model takes
# its inputs through timing-check delays that Verilator never drives.
$(FENCE_INTERLOCK_DIR)/models.sv:
	mkdir -p $(@D)
	printf '%s\n' 'module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);' \
	  '  logic state;' '  always_latch if (!CLK) state = ENA | SE;' '  assign GCLK = CLK & state;' 'endmodule' > $@

$(FENCE_INTERLOCK_DIR)/obj/bench: $(FENCE_INTERLOCK_DIR)/models.sv $(wildcard rtl/*/*.sv tb/*.sv) designs/rcn_top.json
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(FENCE_INTERLOCK_DIR)/obj --cc --main --exe \
	  --prefix Vbench --top-module rcn_top_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
	  --output-split-cfuncs 1000 -Itb -Irtl/common -Irtl/macros -Irtl/slice -Irtl/top -I. $< \
	  $$($(PYTHON) -c 'import json; d = json.load(open("designs/rcn_top.json")); print(*d["files"], *d["bench"]["files"])') \
	  > $(FENCE_INTERLOCK_DIR)/build.log 2>&1 || { tail -20 $(FENCE_INTERLOCK_DIR)/build.log; exit 1; }
	$(MAKE) -s -C $(FENCE_INTERLOCK_DIR)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  >> $(FENCE_INTERLOCK_DIR)/build.log 2>&1 || { tail -20 $(FENCE_INTERLOCK_DIR)/build.log; exit 1; }

# the bench ends with $finish either way, so the verdict is read from its log
fence-interlock: $(FENCE_INTERLOCK_DIR)/obj/bench
	period=$$($(PYTHON) -c 'import json; print(json.load(open("designs/rcn_top.json"))["clocks"][0]["period_ns"])'); \
	$< +verilator+seed+1 +test=fence_interlock +fence_traffic=$(FENCE_TRAFFIC) +period_ns=$$period \
	  > $(FENCE_INTERLOCK_DIR)/run.$(FENCE_TRAFFIC).log 2>&1; \
	grep "^ERROR\|^fence interlock\|^BENCH\|%Error" $(FENCE_INTERLOCK_DIR)/run.$(FENCE_TRAFFIC).log; \
	grep -q "^BENCH PASS" $(FENCE_INTERLOCK_DIR)/run.$(FENCE_TRAFFIC).log \
	  && ! grep -q "BENCH FAIL\|%Error" $(FENCE_INTERLOCK_DIR)/run.$(FENCE_TRAFFIC).log
