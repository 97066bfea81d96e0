# ===========================================================================
# power.mk: workload power of a layout stage
# ===========================================================================

# The workload run of the level's RTL writes a VCD of the block's ports,
# which the layout's power report plays through the netlist of a saved
# stage (POWER_STAGE), 04_cts by default.
POWER_DIR    ?= $(FLOW_DIR)/power
POWER_STAGE  ?= 04_cts
POWER_TEST   ?= workload
POWER_VCD    := $(POWER_DIR)/$(POWER_TEST)_ports.vcd
PORT_DUMP    := tests/power/dtu_port_dump.sv

.PHONY: power-vcd power-report

$(POWER_VCD): $(PORT_DUMP) $(REVB_SRC)/sources.sha256
	@mkdir -p $(POWER_DIR)
	$(call SIM_CELLS,dtu_tb) $(foreach define,$(SYNTH_DEFINES),$(call SIM_DEFINE,$(define))) \
	    $(if $(filter $(SRAM_2K),$(SRAM)),$(SRAM_2K_MODEL),$(SRAM_MODEL)) $(RTL) $(CELL_MODELS) \
	    $(BENCH2K_MODEL) $(BENCH2K_TB) $(PORT_DUMP) +test=$(POWER_TEST) +port_vcd=$@ > $(POWER_DIR)/$(POWER_TEST).log 2>&1 || \
	    { tail -5 $(POWER_DIR)/$(POWER_TEST).log; rm -f $@; exit 1; }
	@test "$$(grep '^BENCH' $(POWER_DIR)/$(POWER_TEST).log | tail -1)" = "BENCH PASS" || \
	    { echo "power vcd: the $(POWER_TEST) run did not pass"; rm -f $@; exit 1; }

power-vcd: $(POWER_VCD)

power-report: $(POWER_VCD)
	DTU_FLOW_DIR=$(FLOW_DIR) DTU_POWER_STAGE=$(POWER_STAGE) DTU_POWER_VCD=$(POWER_VCD) \
	    $(LAYOUT) -log $(POWER_DIR)/report_$(POWER_STAGE).log flow/power_report.tcl > /dev/null || \
	    { tail -20 $(POWER_DIR)/report_$(POWER_STAGE).log; exit 1; }
	@grep -A12 '^Group' $(REPORT_DIR)/power_$(POWER_STAGE).rpt

# Standard-cell power by class and unit from the level's two sign-off
# power runs, full load and idle
BREAKDOWN_FULL ?= build/signoff/$(SIGNOFF_NAME)
BREAKDOWN_IDLE ?= build/signoff/$(SIGNOFF_NAME)-idle

.PHONY: power-breakdown

power-breakdown:
	@mkdir -p $(POWER_DIR)
	@for run in $(BREAKDOWN_FULL) $(BREAKDOWN_IDLE); do \
	    test -f $$run/power/instances.tsv || { echo "power breakdown: no power run in $$run"; exit 1; }; \
	    DTU_SPLIT_RUN=$$run DTU_SPLIT_OUT=$$run/power/held.tsv openroad -no_init -exit scripts/power_split.tcl \
	        > $(POWER_DIR)/split_$$(basename $$run).log 2>&1 || { tail -5 $(POWER_DIR)/split_$$(basename $$run).log; exit 1; }; \
	done
	python3 scripts/power_breakdown.py --netlist $(BREAKDOWN_FULL)/layout/final.v \
	    --full $(BREAKDOWN_FULL)/power/instances.tsv --idle $(BREAKDOWN_IDLE)/power/instances.tsv \
	    --full-held $(BREAKDOWN_FULL)/power/held.tsv --idle-held $(BREAKDOWN_IDLE)/power/held.tsv \
	    --out $(REPORT_DIR)/power_breakdown.txt
