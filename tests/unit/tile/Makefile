# Tile smoke test

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_tile
RTL := $(ROOT)/rtl
THREADS := 2

TILE_SOURCES := \
	$(RTL)/lbs_pkg.sv \
	$(RTL)/lbs_clock_gate.sv \
	$(RTL)/lbs_sram_256x128.sv \
	$(sort $(wildcard $(RTL)/tile/*.sv)) \
	$(RTL)/lbs_tile.sv
MODELS := $(RTL)/macros/fakeram_256x128.sv $(RTL)/macros/ICGx1_ASAP7_75t_R.sv

.PHONY: all lint sim xcheck cells clean

all: lint sim xcheck

lint:
	@echo "lint: verilator -Wall on lbs_tile"
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module lbs_tile $(TILE_SOURCES) $(MODELS)

$(BUILD)/sim/Vtb_lbs_tile: tb_lbs_tile.sv $(TILE_SOURCES) $(MODELS)
	@echo "build: verilator --binary --timing"
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -Wno-fatal -Wno-UNUSEDPARAM -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
		--timescale 1ns/1ps --build-jobs $(THREADS) --top-module tb_lbs_tile --Mdir $(BUILD)/sim \
		$(TILE_SOURCES) $(MODELS) tb_lbs_tile.sv

$(BUILD)/codec/Vtb_lbs_secded: tb_lbs_secded.sv $(TILE_SOURCES)
	@echo "build: codec testbench"
	mkdir -p $(BUILD)/codec
	verilator --binary --timing -Wno-fatal -Wno-UNUSEDPARAM --timescale 1ns/1ps --build-jobs $(THREADS) \
		--top-module tb_lbs_secded --Mdir $(BUILD)/codec \
		$(RTL)/lbs_pkg.sv $(sort $(wildcard $(RTL)/tile/lbs_secded_*.sv)) tb_lbs_secded.sv

sim: $(BUILD)/codec/Vtb_lbs_secded $(BUILD)/sim/Vtb_lbs_tile
	@echo "run: codecs"
	$(BUILD)/codec/Vtb_lbs_secded
	@for tile in 0 1 2 3; do \
		echo "run: tile $$tile"; \
		$(BUILD)/sim/Vtb_lbs_tile +tile=$$tile +verilator+seed+$$((tile + 7)) || exit 1; \
	done

xcheck:
	@echo "four-state: icarus reset check"
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/reset.vvp $(TILE_SOURCES) $(MODELS) tb_lbs_tile_reset.sv
	vvp -n $(BUILD)/reset.vvp

cells:
	@echo "synthesis: yosys, generic cells of lbs_tile"
	mkdir -p $(BUILD)
	cd $(ROOT) && yosys -q -l $(BUILD)/synth.log -c tests/unit/tile/cell_count.tcl
	grep -A40 "=== lbs_tile ===" $(BUILD)/synth.log | grep -E "cells|DFF|ICG|fakeram"

clean:
	rm -rf $(BUILD)
