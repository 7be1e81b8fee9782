comma := ,
# equivalence of the last netlist of the flow through placement with the RTL
EQUIV_DIR = $(BUILD_DIR)/equiv
EQUIV_IN = $(EQUIV_DIR)/in
EQUIV_EXE ?= eqcheck
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 1200
EQUIV_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib

.PHONY: check-equiv

$(EQUIV_IN)/placed.v: $(STAMPS)/place.done $(FLOW_MK_DIR)write_netlist.tcl
	mkdir -p $(EQUIV_IN)
	NETLIST_ODB=$(RESULTS)/3_place.odb NETLIST_OUT=$(EQUIV_IN)/placed_full.v \
	  $(PNR_EXE) -exit $(FLOW_MK_DIR)write_netlist.tcl > $(EQUIV_DIR)/write_netlist.log 2>&1
	python3 $(PROJECT_DIR)/scripts/strip_ports.py $(EQUIV_IN)/placed_full.v $@ --port scan_out

$(EQUIV_IN)/ref.v: $(NETLIST)
	mkdir -p $(EQUIV_IN)
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/findings.txt -o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1

$(EQUIV_DIR)/job.yaml: $(EQUIV_IN)/ref.v $(EQUIV_IN)/placed.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/placed.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(EQUIV_LIBS))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['core_clk', 'tck']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $@
	rm -rf $(EQUIV_IN)/stages
	cp -r $(SYNTH_DIR)/stages $(EQUIV_IN)/stages

# only exit 0 is a pass: 1 is a difference and 2 no answer
check-equiv: $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_EXE) --config job.yaml
