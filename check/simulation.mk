PYTHON ?= python3
NETLIST ?= build/flow/final.v

simulation_build := $(CURDIR)/build/check/simulation
simulation_cells := $(simulation_build)/cells.v
simulation_kit := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
simulation_models := $(CURDIR)/model/sim/fakeram_256x64.v $(CURDIR)/model/sim/fakeram_256x128.v

# The kit models exist in RVT only. The netlist also uses LVT and SLVT cells, whose function is the
# same, so the RVT models are copied under those names.
$(simulation_cells): $(wildcard $(simulation_kit)/asap7sc7p5t_*.v) $(simulation_kit)/empty.v
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(@D)
	for flavor in R L SL; do \
		sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $(simulation_kit)/asap7sc7p5t_*.v $(simulation_kit)/empty.v || exit 1; \
	done > $@.new
	mv $@.new $@

.PHONY: scan-shift reset-x frame-control-tags

scan-shift: $(simulation_cells)
	$(PYTHON) $(CURDIR)/check/scan_shift.py --netlist $(NETLIST) --cells $(simulation_cells) \
		--models $(simulation_models) --bench $(CURDIR)/tb/scan_shift_tb.sv \
		--pending $(CURDIR)/signoff/pending --out $(simulation_build)/scan_shift

reset-x: $(simulation_cells)
	$(PYTHON) $(CURDIR)/check/reset_x.py --design $(CURDIR)/design.json --netlist $(NETLIST) \
		--cells $(simulation_cells) --models $(simulation_models) --bench $(CURDIR)/tb/reset_x_tb.v \
		--pending $(CURDIR)/signoff/pending --out $(simulation_build)/reset_x

# unit bench of the frame control's tag pipeline: no stage carries a pair from before a reset
tags_build := $(simulation_build)/frame_control_tags
tags_seeds := 1 2 3 4

frame-control-tags:
	@mkdir -p $(tags_build)
	verilator --binary --timing -Wno-fatal --top-module frame_control_tb -Mdir $(tags_build) \
		$(CURDIR)/tb/frame_control_tb.sv $(CURDIR)/rtl/frame_control.v > $(tags_build)/build.log 2>&1 \
		|| { tail -20 $(tags_build)/build.log; exit 1; }
	for seed in $(tags_seeds); do \
		$(tags_build)/Vframe_control_tb +seed=$$seed +verilator+rand+reset+2 > $(tags_build)/seed$$seed.log 2>&1 \
			&& grep -qx "BENCH PASS" $(tags_build)/seed$$seed.log && ! grep -q "BENCH FAIL" $(tags_build)/seed$$seed.log \
			|| { echo "frame control tags, seed $$seed: fail"; grep -m3 -i "fail\|stage" $(tags_build)/seed$$seed.log; exit 1; }; \
		echo "frame control tags, seed $$seed: $$(grep -m1 -i 'pairs' $(tags_build)/seed$$seed.log || echo pass)"; \
	done
