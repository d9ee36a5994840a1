include flow/config.mk
include tools/tools.mk

BUILD ?= build/flow
SIGNOFF_OUT = build/signoff/full
RTL_FILES ?= $(filter-out rtl/macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
SIGNOFF_CONFIG = signoff/$(DESIGN).toml

FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR = flow
export FLOW_HOME THREADS DIE_WIDTH DIE_HEIGHT

.PHONY: synth floorplan place cts groute route eco hold finish gds image equiv early check signoff-rtl ci clean FORCE

# A stage that fails, a check of its log included, leaves no target that a later run could take as done.
.DELETE_ON_ERROR:

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/1_floorplan.odb
place: $(BUILD)/2_place.odb
cts: $(BUILD)/3_cts.odb
groute: $(BUILD)/4_groute.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
hold: $(BUILD)/5_hold.odb
finish: $(BUILD)/6_final.odb $(BUILD)/6_final.slack.txt
gds: $(BUILD)/6_final.gds
image: runs/$(DESIGN)_place.png
equiv: $(BUILD)/equiv.pass

# STAMPS
# A stage runs again when the content of its inputs changes, not their dates. Its stamp holds their
# hashes and the settings, and is rewritten only when these differ.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

TCL_COMMON = flow/platform.tcl flow/settings.tcl flow/checks.tcl

# SYNTHESIS
$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl,NUM_WCE=$(NUM_WCE))

# Synthesis reads a copy of the RTL, which equivalence later compares with the netlists of the flow.
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth.stamp
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL"; exit 1; }
	rm -rf $(BUILD)/rtl
	mkdir -p $(BUILD)/synth $(BUILD)/rtl
	cp $(RTL_FILES) $(BUILD)/rtl/
	printf '$(BUILD)/rtl/%s\n' $(notdir $(RTL_FILES)) > $(BUILD)/rtl.f
	$(call run_synthesis,$(BUILD)/rtl.f,$(BUILD)/synth)

# PIN TABLE
# Every pin's place comes from the floorplan settings and the top's port list, never from the netlist.
PIN_TABLE = $(BUILD)/pins.csv

$(PIN_TABLE): scripts/pin_table.py scripts/check_floorplan.py flow/settings.tcl flow/config.mk flow/pdn.tcl rtl/$(DESIGN).sv
	python3 scripts/pin_table.py --settings flow/settings.tcl --config flow/config.mk --pdn flow/pdn.tcl \
		--rtl rtl/$(DESIGN).sv --top $(DESIGN) --out $@

# FLOORPLAN
$(BUILD)/floorplan.stamp: $(BUILD)/synth/$(DESIGN).v $(PIN_TABLE) FORCE
	$(call stamp,$< $(PIN_TABLE) $(FLOW_SDC) $(FUNC_SDC) $(TCL_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl,$(DIE_WIDTH) $(DIE_HEIGHT))

$(BUILD)/1_floorplan.odb: $(BUILD)/floorplan.stamp
	NETLIST=$(BUILD)/synth/$(DESIGN).v SDC=$(FLOW_SDC) OUT_DIR=$(BUILD) PIN_TABLE=$(PIN_TABLE) \
	$(call run_pnr,flow/floorplan.tcl,$(BUILD)/1_floorplan.log)

# PLACEMENT
$(BUILD)/place.stamp: $(BUILD)/1_floorplan.odb FORCE
	$(call stamp,$< $(FLOW_SDC) $(FUNC_SDC) $(TCL_COMMON) flow/place.tcl flow/scan_stitch.tcl,)

$(BUILD)/2_place.odb: $(BUILD)/place.stamp
	IN_DB=$(BUILD)/1_floorplan.odb SDC=$(FLOW_SDC) OUT_DIR=$(BUILD) \
	$(call run_pnr,flow/place.tcl,$(BUILD)/2_place.log)
	cat $(BUILD)/2_place.slack.txt

runs/$(DESIGN)_place.png: $(BUILD)/2_place.odb flow/image.tcl
	mkdir -p runs
	$(call run_image,$(BUILD)/2_place.def,$@,$(BUILD)/image.log)

# CLOCK TREE
TCL_BACK_END = flow/corners.tcl flow/settings.tcl flow/checks.tcl flow/corner_report.tcl flow/port_reference.tcl flow/parasitics.tcl flow/extraction.tcl

$(BUILD)/cts.stamp: $(BUILD)/2_place.odb FORCE
	$(call stamp,$< $(FLOW_SDC) $(FUNC_SDC) $(TCL_BACK_END) flow/cts.tcl flow/clock_trunk.tcl flow/scan_restitch.tcl $(PNR_HOOKS),)

$(BUILD)/3_cts.odb: $(BUILD)/cts.stamp
	IN_DB=$(BUILD)/2_place.odb SDC=$(FLOW_SDC) OUT_DIR=$(BUILD) \
	$(call run_pnr,flow/cts.tcl,$(BUILD)/3_cts.log)
	cat $(BUILD)/3_cts.slack.txt

# GLOBAL ROUTE
$(BUILD)/groute.stamp: $(BUILD)/3_cts.odb FORCE
	$(call stamp,$< $(FLOW_SDC) $(FUNC_SDC) $(TCL_BACK_END) flow/groute.tcl,)

$(BUILD)/4_groute.odb: $(BUILD)/groute.stamp
	IN_DB=$(BUILD)/3_cts.odb SDC=$(FLOW_SDC) OUT_DIR=$(BUILD) \
	$(call run_pnr,flow/groute.tcl,$(BUILD)/4_groute.log)
	cat $(BUILD)/4_groute.slack.txt

# DETAILED ROUTE
$(BUILD)/route.stamp: $(BUILD)/4_groute.odb FORCE
	$(call stamp,$< $(FLOW_SDC) $(FUNC_SDC) $(TCL_BACK_END) flow/droute.tcl flow/rail_end_straps.tcl flow/route_repair.tcl \
		scripts/check_trunk_widths.py,)

$(BUILD)/5_route.odb: $(BUILD)/route.stamp
	IN_DB=$(BUILD)/4_groute.odb SDC=$(FLOW_SDC) OUT_DIR=$(BUILD) TRUNK_CHECK=scripts/check_trunk_widths.py \
	$(call run_pnr,flow/droute.tcl,$(BUILD)/5_route.log)

# ECO
# Repairs what the extracted wires still miss, on the routed database. With nothing to repair the routed
# database is copied with its date, so the target is touched to stay newer than its stamp.
$(BUILD)/eco.stamp: $(BUILD)/5_route.odb FORCE
	$(call stamp,$< $(FLOW_SDC) $(FUNC_SDC) $(TCL_BACK_END) flow/eco.tcl flow/route_repair.tcl,)

$(BUILD)/5_eco.odb: $(BUILD)/eco.stamp
	IN_DB=$(BUILD)/5_route.odb SDC=$(FLOW_SDC) OUT_DIR=$(BUILD) \
	$(call run_pnr,flow/eco.tcl,$(BUILD)/5_eco.log)
	touch $@
	cat $(BUILD)/5_eco.txt

# HOLD RECOVERY
# Takes out the hold cells that the extracted wires show are not needed, and routes the touched nets again.
$(BUILD)/hold.stamp: $(BUILD)/5_eco.odb FORCE
	$(call stamp,$< $(FLOW_SDC) $(FUNC_SDC) $(TCL_BACK_END) flow/hold_cells.tcl flow/hold_recovery.tcl flow/route_repair.tcl,)

$(BUILD)/5_hold.odb: $(BUILD)/hold.stamp
	IN_DB=$(BUILD)/5_eco.odb SDC=$(FLOW_SDC) OUT_DIR=$(BUILD) \
	$(call run_pnr,flow/hold_recovery.tcl,$(BUILD)/5_hold.log)
	cat $(BUILD)/5_hold.txt

# FINAL DATABASE
$(BUILD)/finish.stamp: $(BUILD)/5_hold.odb FORCE
	$(call stamp,$< $(FLOW_SDC) $(FUNC_SDC) $(TCL_BACK_END) flow/finish.tcl,)

$(BUILD)/6_final.odb: $(BUILD)/finish.stamp
	IN_DB=$(BUILD)/5_hold.odb SDC=$(FLOW_SDC) OUT_DIR=$(BUILD) \
	$(call run_pnr,flow/finish.tcl,$(BUILD)/6_final.log)

# FINAL TIMING
# Sign-off times each mode and corner in a session of its own, and so does the final report, so that its figures
# stand beside sign-off's. Functional mode reads the flow's constraints and scan shift the shift constraints.
FINAL_CASES = func_ss func_tt func_ff shift_ss shift_tt shift_ff
final_mode = $(word 1,$(subst _, ,$(1)))
final_corner = $(word 2,$(subst _, ,$(1)))

$(BUILD)/6_final.%.slack.txt: $(BUILD)/6_final.odb $(FLOW_SDC) $(FUNC_SDC) $(SHIFT_SDC) flow/final_timing.tcl \
		flow/corner_report.tcl flow/port_reference.tcl
	MODE=$(call final_mode,$*) CORNER=$(call final_corner,$*) IN_DB=$< SPEF=$(BUILD)/6_final.spef \
	SDC=$(if $(filter shift,$(call final_mode,$*)),$(SHIFT_SDC),$(FLOW_SDC)) REPORT=$@ PATHS=$(BUILD)/6_final.paths.txt \
	ENDPOINTS=$(BUILD)/6_final.$*.endpoints.tsv \
	$(call run_pnr,flow/final_timing.tcl,$(BUILD)/6_final.$*.log)

$(BUILD)/6_final.slack.txt: $(foreach case,$(FINAL_CASES),$(BUILD)/6_final.$(case).slack.txt)
	cat $^ > $@
	cat $@

# The final report's worst setup and hold of each mode and corner beside those of a sign-off run on the same
# layout, such as one of --only parasitics,slack in COMPARE_SIGNOFF. A figure missing from either fails it.
COMPARE_SIGNOFF ?= $(SIGNOFF_OUT)

compare-signoff: $(BUILD)/6_final.slack.txt scripts/compare_flow_signoff.py
	python3 scripts/compare_flow_signoff.py --flow $< --signoff $(COMPARE_SIGNOFF)

.PHONY: compare-signoff

# GDS
# KLayout puts the kit's cell layouts into the final DEF. The macros ship no layout and stay empty.
PYTHON_EXE ?= python3
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
MACROS = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) $(addprefix --empty ,$(MACROS)) \
		--out $@ > $(BUILD)/6_final.gds.log 2>&1 || { tail -20 $(BUILD)/6_final.gds.log; exit 1; }
	tail -1 $(BUILD)/6_final.gds.log

# The routed picture, drawn by OpenROAD from the final DEF.
# The clock trunk and taps over the macros, drawn from the final DEF.
MACRO_LEFS = $(foreach macro,fakeregfile_128x64 fakeram7_64x28 fakeram_32x46,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
runs/$(DESIGN)_clock.svg: $(BUILD)/6_final.odb scripts/clock_picture.py
	mkdir -p runs
	python3 scripts/clock_picture.py --def $(BUILD)/6_final.def $(addprefix --lef ,$(MACRO_LEFS)) --out $@

runs/$(DESIGN)_route.png: $(BUILD)/6_final.odb flow/route_image.tcl
	mkdir -p runs
	IN_DEF=$(BUILD)/6_final.def IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/route_image.tcl > $(BUILD)/route_image.log 2>&1 || { tail -20 $(BUILD)/route_image.log; exit 1; }
	test -s $@

# EQUIVALENCE
# The placed netlist, with scan and repair, against the RTL in functional mode.
$(BUILD)/equiv.stamp: $(BUILD)/2_place.odb FORCE
	$(call stamp,$(BUILD)/2_place.v $(BUILD)/rtl.f $(BUILD)/rtl/* tools/equiv.py,)

$(BUILD)/equiv.pass: $(BUILD)/equiv.stamp
	rm -f $@
	$(call run_equivalence,$(BUILD)/2_place.v,$(BUILD)/rtl.f,$(BUILD)/synth/stages,$(BUILD)/equiv)
	touch $@

# MUTANT PROOFS
# A surviving mutant is patched into a copy of the RTL and synthesized. Its netlist must equal its own RTL and the
# release RTL from a reset of the interface note's minimum length, every output compared. The control mutant
# holds a write port low and runs first, so each run shows the proof failing on a mutant that can be seen.
MUTANTS = build/mutants
MUTANT_RESET_CYCLES = 4
MUTANT_97 = tests/cases/mutants/lane0_reset_stuck_low.patch
MUTANT_CONTROL = tests/cases/mutants/lane0_write_data_stuck_low.patch

# $(1): patch, $(2): folder
define mutant_copy
	rm -rf $(2)
	mkdir -p $(2)
	cp -r rtl $(2)/
	patch -p1 --forward --no-backup-if-mismatch -d $(2) < $(1)
	printf '$(2)/%s\n' $(RTL_FILES) > $(2)/rtl.f
endef

.PHONY: prove-mutant-97

prove-mutant-97: THREADS = 4
prove-mutant-97:
	mkdir -p $(MUTANTS)
	printf '%s\n' $(RTL_FILES) > $(MUTANTS)/release.f
	$(call mutant_copy,$(MUTANT_CONTROL),$(MUTANTS)/control)
	$(call run_synthesis,$(MUTANTS)/control/rtl.f,$(MUTANTS)/control/synth)
	$(call run_reset_equivalence,$(MUTANTS)/control/synth/$(DESIGN).v,$(MUTANTS)/release.f,$(MUTANTS)/control/synth/stages,$(MUTANTS)/control/release,$(MUTANT_RESET_CYCLES),different)
	$(call mutant_copy,$(MUTANT_97),$(MUTANTS)/97)
	$(call run_synthesis,$(MUTANTS)/97/rtl.f,$(MUTANTS)/97/synth)
	$(call run_reset_equivalence,$(MUTANTS)/97/synth/$(DESIGN).v,$(MUTANTS)/97/rtl.f,$(MUTANTS)/97/synth/stages,$(MUTANTS)/97/own,$(MUTANT_RESET_CYCLES),equivalent)
	$(call run_reset_equivalence,$(MUTANTS)/97/synth/$(DESIGN).v,$(MUTANTS)/release.f,$(MUTANTS)/97/synth/stages,$(MUTANTS)/97/release,$(MUTANT_RESET_CYCLES),equivalent)

# CHECKS
early: $(BUILD)/2_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/2_place.def

check: $(BUILD)/2_place.odb $(PIN_TABLE)
	python3 scripts/check_floorplan.py --def $(BUILD)/2_place.def --settings flow/settings.tcl --config flow/config.mk
	python3 scripts/check_vt_mix.py --def $(BUILD)/2_place.def
	python3 scripts/check_pins.py --def $(BUILD)/2_place.def --table $(PIN_TABLE)

# Port-register skew after the tree, the west end's congestion at global route, and on the final layout the
# threshold mix and the static drop.
check-skew: $(BUILD)/3_cts.odb
	IN_DB=$< SDC=$(FUNC_SDC) REPORT=$(BUILD)/3_cts.skew.txt \
	$(call run_pnr,scripts/check_clock_skew.tcl,$(BUILD)/3_cts.skew.log)
	cat $(BUILD)/3_cts.skew.txt

check-west-cut: $(BUILD)/4_groute.odb
	IN_DB=$< REPORT=$(BUILD)/4_groute.west_cut.txt \
	$(call run_pnr,scripts/check_west_cut.tcl,$(BUILD)/4_groute.west_cut.log)
	cat $(BUILD)/4_groute.west_cut.txt

# Wires across x = 80 um by layer and by what they connect, from the global-route guides.
report-west-crossings: $(BUILD)/4_groute.odb
	IN_DB=$< REPORT=$(BUILD)/4_groute.west_crossings.txt \
	$(call run_pnr,scripts/west_crossings.tcl,$(BUILD)/4_groute.west_crossings.log)

.PHONY: report-west-crossings

# Hold cells by class (input port, scan link, other) on the final layout.
report-hold-cells: $(BUILD)/6_final.odb
	IN_DB=$< REPORT=$(BUILD)/6_final.hold_cells.txt \
	$(call run_pnr,scripts/count_hold_cells.tcl,$(BUILD)/6_final.hold_cells.log)
	cat $(BUILD)/6_final.hold_cells.txt

# The routing's DRC reports after the ECO and hold recovery stages. It names no prerequisite, so that a missing
# report fails the check instead of being rebuilt.
check-route:
	tclsh scripts/check_route.tcl $(BUILD)/5_eco.drc.rpt
	tclsh scripts/check_route.tcl $(BUILD)/5_hold.drc.rpt

# The clock trunk's wire widths, read back from the final DEF. As for check-route, a missing DEF fails the
# check instead of being rebuilt.
check-trunk:
	python3 scripts/check_trunk_widths.py --def $(BUILD)/6_final.def --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Clock network power at SS and TT on the sign-off run's parasitics, with the timer's default activity.
report-clock-power: $(SIGNOFF_OUT)/report.json
	for corner in SS TT; do \
		FLOW_DIR=flow CORNER=$$corner NETLIST=$(BUILD)/6_final.v DESIGN=$(DESIGN) SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
		SDC=$(FUNC_SDC) sta -no_init -exit scripts/clock_power.tcl > $(BUILD)/clock_power_$$corner.log 2>&1 || exit 1; \
		grep "clock power" $(BUILD)/clock_power_$$corner.log || exit 1; \
	done

.PHONY: report-clock-power

check-final: $(BUILD)/6_final.odb $(PIN_TABLE)
	python3 scripts/check_vt_mix.py --def $(BUILD)/6_final.def
	python3 scripts/check_pins.py --def $(BUILD)/6_final.def --table $(PIN_TABLE)

check-ir: $(BUILD)/6_final.odb
	IN_DB=$< SDC=$(FUNC_SDC) SPEF=$(BUILD)/6_final.spef REPORT=$(BUILD)/6_final.ir.txt \
	$(call run_pnr,scripts/check_ir_drop.tcl,$(BUILD)/6_final.ir.log)
	cat $(BUILD)/6_final.ir.txt

.PHONY: check-skew check-west-cut check-route check-trunk check-final check-ir report-hold-cells

# SCAN SHIFT AND RESET
# Each check writes its bench and source list into its folder, the simulator runs it, and the check judges the log.
# $(1): check script, $(2): its design arguments, $(3): work folder, $(4): bench top
VERIF = build/verif
MACRO_MODELS = $(wildcard rtl/macros/*.sv)
SCAN_NETLIST ?= $(BUILD)/2_place.v
RESET_NETLIST ?= $(BUILD)/synth/$(DESIGN).v

.PHONY: check-scan check-reset check-reset-netlist

define simulated_check
	python3 $(1) prepare $(2) --work $(3) $(addprefix --macro ,$(MACRO_MODELS))
	$(call run_simulation,$(3)/sources.f,$(4),$(3)/simulation.log)
	python3 $(1) judge --work $(3)
endef

check-scan:
	$(call simulated_check,scripts/check_scan_shift.py,--netlist $(SCAN_NETLIST),$(VERIF)/scan,scan_shift_tb)

check-reset:
	$(call simulated_check,scripts/check_reset_x.py,,$(VERIF)/reset_rtl,reset_x_tb)

check-reset-netlist:
	$(call simulated_check,scripts/check_reset_x.py,--netlist $(RESET_NETLIST),$(VERIF)/reset_netlist,reset_x_tb)

# Every bench entry in the simulator, besides sign-off's Verilator runs.
bench-sim:
	$(call run_bench_simulation,build/tb/sim)

.PHONY: bench-sim

# The bench, its coverage of the RTL and the mutants drawn from it.
signoff-rtl:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS)

# MEAN CLOCK INSERTION
# The specification's ceiling of 300 ps on the mean clock insertion at SS (Clock tree), read from a sign-off run's
# report; a miss that signoff/pending lists as clock_insertion is reported as open. check-insertion-fails runs the
# check on release 2.1's figure (316.1 ps) with nothing listed, where it must fail.
check-insertion:
	python3 scripts/check_insertion.py --report $(SIGNOFF_OUT)/report.json

check-insertion-fails:
	@if python3 scripts/check_insertion.py --report tests/cases/insertion/release_2_1_report.json --pending /dev/null; then \
		echo "clock insertion check: FAIL, it passed release 2.1's 316.1 ps"; exit 1; fi
	@echo "clock insertion check: fails on release 2.1's figure, as it must"

.PHONY: check-insertion check-insertion-fails

# SIGN-OFF
# The command and every own check run to the end, and the target fails if any of them did. The insertion check
# reports a miss listed in signoff/pending as open itself. One more exception follows the command's own verdict
# SIGNOFF OPEN: the west-cut check's measured miss, which is listed in
# signoff/pending as west_cut, is reported as open and does not fail the target. The check still runs and prints
# its FAIL; a west-cut run that ends any other way (no report, a crash) fails the target, and so does the miss
# once the row is taken out of signoff/pending. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
WEST_CUT_OUT = $(BUILD)/4_groute.west_cut.out

# The LEF view is built first, because a fault of the sign-off configuration damages a copy of it.
signoff: $(BUILD)/6_final.gds runs/$(DESIGN)_route.png runs/$(DESIGN)_clock.svg build/views/$(DESIGN).lef
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k --no-print-directory check check-route check-trunk check-final check-skew check-ir report-hold-cells \
		check-scan check-reset check-reset-netlist compare-signoff check-insertion \
		SCAN_NETLIST=$(BUILD)/6_final.v RESET_NETLIST=$(BUILD)/6_final.v || status=1; \
	$(MAKE) --no-print-directory check-west-cut > $(WEST_CUT_OUT) 2>&1 && cat $(WEST_CUT_OUT) || { \
		cat $(WEST_CUT_OUT); \
		if grep -q 'west cut: FAIL, over the ceiling' $(WEST_CUT_OUT) && grep -q '^west_cut ' signoff/pending; then \
			echo "west cut: OPEN, the miss above is listed in signoff/pending as west_cut"; \
		else status=1; fi; }; \
	exit $$status

.PHONY: signoff

# STANDARD FRONTEND
# The RTL must read in a frontend that keeps to IEEE 1800 (slang, in Yosys), besides the project's tools, which
# accept an identifier used before its declaration. The kit's clock gate has no Verilog model in the repository,
# so the check writes an empty one marked as a black box; the macros read their behavioural models. The SEC-DED
# decoder takes slang about 35 s to elaborate, and the design holds 18 of them, so it is read once as its own top
# (default parameters) and the whole design is then read with the decoder as a black box of the same ports. A
# copy of the register port with a use moved ahead of its declaration must be refused.
FRONTEND_DIR = $(BUILD)/frontend
FRONTEND_FILES = $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))") \
	rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeram7_64x28.sv rtl/macros/fakeram_32x46.sv \
	$(FRONTEND_DIR)/clock_gate_cell.v
FRONTEND_READ = yosys -p "read_slang --top $(1) $(2)" > $(FRONTEND_DIR)/$(3).log 2>&1

check-rtl-frontend:
	mkdir -p $(FRONTEND_DIR)
	printf '(* blackbox *)\nmodule ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);\nendmodule\n' \
		> $(FRONTEND_DIR)/clock_gate_cell.v
	python3 -c "import sys; s=open('rtl/pce_secded_dec.sv').read(); i=s.index('module pce_secded_dec'); \
		j=s.index('\n);', i) + 3; open(sys.argv[1], 'w').write('(* blackbox *)\n' + s[i:j] + '\nendmodule\n')" \
		$(FRONTEND_DIR)/pce_secded_dec_ports.sv
	$(call FRONTEND_READ,pce_secded_dec,$(FRONTEND_FILES),decoder) \
		|| { cat $(FRONTEND_DIR)/decoder.log; echo "frontend read: FAIL"; exit 1; }
	$(call FRONTEND_READ,$(DESIGN),$(subst rtl/pce_secded_dec.sv,$(FRONTEND_DIR)/pce_secded_dec_ports.sv,$(FRONTEND_FILES)),design) \
		|| { cat $(FRONTEND_DIR)/design.log; echo "frontend read: FAIL"; exit 1; }
	python3 -c "import sys; s=open('rtl/pce_reg_port.sv').read(); d='  logic inj_written_before;\n'; \
		assert d in s, 'declaration not found'; s=s.replace(d, ''); i=s.index('endmodule'); \
		open(sys.argv[1], 'w').write(s[:i] + d + s[i:])" $(FRONTEND_DIR)/pce_reg_port_late.sv
	if $(call FRONTEND_READ,pce_reg_port,$(subst rtl/pce_reg_port.sv,$(FRONTEND_DIR)/pce_reg_port_late.sv,$(FRONTEND_FILES)),late); then \
		echo "frontend read: FAIL, a use ahead of its declaration was accepted"; exit 1; fi
	grep -q "used before its declaration" $(FRONTEND_DIR)/late.log \
		|| { cat $(FRONTEND_DIR)/late.log; echo "frontend read: FAIL, the bad copy failed for another reason"; exit 1; }
	@echo "frontend read: PASS, the RTL read by slang; a declaration moved after its use is refused"

.PHONY: check-rtl-frontend

ci: check-insertion-fails check-rtl-frontend signoff-rtl check-reset check-err-inject check-save-sweep check-wave-overlap place equiv early check check-reset-netlist check-scan

# HAND-OFF VIEWS
VIEW_BUILD = $(BUILD)
VIEW_SIGNOFF = $(SIGNOFF_OUT)

# Built from the final database and from the parasitics of the sign-off run in $(VIEW_SIGNOFF), into one folder,
# a session for each mode and corner, so that every view and report rests on sign-off's own extraction. The SDC of
# each is resolved in the open timer that sign-off runs, and the timing reports read it in a fresh session of
# that timer: the router counts an output's reference register at the capture side, which put every output
# budget about 30 ps away from sign-off's. Liberty and LEF come from the router.
VIEWS = build/views
VIEW_WORK = $(VIEWS)/work
VIEW_REPORTS = $(VIEWS)/reports
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_CASES = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_TIMER = sta -no_init -exit
SIGNOFF_REPORT = $(VIEW_SIGNOFF)/report.json
VIEW_INPUTS = $(VIEW_BUILD)/6_final.odb $(SIGNOFF_REPORT) $(FUNC_SDC) $(SHIFT_SDC) flow/corners.tcl flow/view_ports.tcl
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))
view_sdc = $(if $(filter shift,$(call view_mode,$(1))),$(SHIFT_SDC),$(FUNC_SDC))
view_spef = $(VIEW_SIGNOFF)/parasitics/$(call view_corner,$(1)).spef

VIEW_PIN_TABLE = $(PIN_TABLE)

VIEW_FILES = $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef) $(VIEWS)/$(DESIGN).scan $(foreach case,$(VIEW_CASES),$(VIEWS)/$(DESIGN)_$(case).lib $(VIEWS)/$(DESIGN)_$(case).sdc)
VIEW_REPORT_FILES = $(foreach case,$(VIEW_CASES),$(VIEW_REPORTS)/timing_$(case).txt $(VIEW_REPORTS)/router/timing_$(case).txt) \
	$(VIEW_REPORTS)/signoff.txt $(VIEW_REPORTS)/input_hold_FF.txt $(VIEW_REPORTS)/port_slack.txt $(VIEW_REPORTS)/check_lef.txt

.PHONY: views

views: $(VIEWS)/SHA256SUMS
	cat $(VIEW_REPORTS)/check_lef.txt | tail -1
	tail -1 $(VIEW_REPORTS)/port_slack.txt
	tail -1 $(VIEW_REPORTS)/signoff.txt

$(SIGNOFF_REPORT):
	@echo "$@ is missing: the views are built from a sign-off run, so run make signoff first"; exit 1

$(VIEWS)/SHA256SUMS: $(VIEW_FILES) $(VIEW_REPORT_FILES)
	cd $(VIEWS) && sha256sum $(notdir $(VIEW_FILES)) > SHA256SUMS

# CONSTRAINTS
# $(VIEW_WORK)/project_CASE.tsv holds the port-path slack of the same session, with the project SDC.
$(VIEWS)/$(DESIGN)_%.sdc: $(VIEW_INPUTS) flow/view_sdc.tcl
	mkdir -p $(VIEW_WORK)
	DESIGN=$(DESIGN) MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) NETLIST=$(VIEW_BUILD)/6_final.v \
	SPEF=$(call view_spef,$*) SDC=$(call view_sdc,$*) OUT_SDC=$@ OUT_PORTS=$(VIEW_WORK)/project_$*.tsv \
	$(VIEW_TIMER) flow/view_sdc.tcl > $(VIEW_WORK)/sdc_$*.log 2>&1 || { tail -20 $(VIEW_WORK)/sdc_$*.log; exit 1; }
	tail -1 $(VIEW_WORK)/sdc_$*.log

# TIMING REPORTS
$(VIEW_REPORTS)/timing_%.txt: $(VIEWS)/$(DESIGN)_%.sdc flow/view_timing.tcl
	mkdir -p $(VIEW_REPORTS)
	DESIGN=$(DESIGN) MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) NETLIST=$(VIEW_BUILD)/6_final.v \
	SPEF=$(call view_spef,$*) VIEW_SDC=$< OUT_PORTS=$(VIEW_WORK)/fresh_$*.tsv REPORT=$@ \
	$(VIEW_TIMER) flow/view_timing.tcl > $(VIEW_WORK)/timing_$*.log 2>&1 || { tail -20 $(VIEW_WORK)/timing_$*.log; exit 1; }
	tail -1 $(VIEW_WORK)/timing_$*.log

# The same reports from the router. In shift mode they are the complete ones, because the open timer passes no
# edge through a clock gate whose SE is held at 1 and leaves the registers behind it unclocked.
$(VIEW_WORK)/router_%.tsv $(VIEW_REPORTS)/router/timing_%.txt: $(VIEWS)/$(DESIGN)_%.sdc flow/view_timing.tcl
	mkdir -p $(VIEW_REPORTS)/router
	DESIGN=$(DESIGN) MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) NETLIST=$(VIEW_BUILD)/6_final.v \
	SPEF=$(call view_spef,$*) VIEW_SDC=$< OUT_PORTS=$(VIEW_WORK)/router_$*.tsv REPORT=$(VIEW_REPORTS)/router/timing_$*.txt \
	$(call run_pnr,flow/view_timing.tcl,$(VIEW_WORK)/router_$*.log)

# A fresh session must give the project SDC's port-path slack.
$(VIEW_REPORTS)/port_slack.txt: $(foreach case,$(VIEW_CASES),$(VIEW_REPORTS)/timing_$(case).txt $(VIEW_WORK)/router_$(case).tsv) \
		scripts/compare_port_slack.py
	python3 scripts/compare_port_slack.py --cases $(VIEW_CASES) --work $(VIEW_WORK) --out $@

# LIBERTY
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.sdc $(VIEW_BUILD)/6_final.odb flow/views.tcl flow/corners.tcl
	grep -v '^set_driving_cell' $< > $(VIEW_WORK)/$*.view.sdc
	DESIGN=$(DESIGN) CORNER=$(call view_corner,$*) IN_DB=$(VIEW_BUILD)/6_final.odb SPEF=$(call view_spef,$*) \
	VIEW_SDC=$(VIEW_WORK)/$*.view.sdc LIBRARY=$(DESIGN)_$* OUT_LIB=$@ \
	$(call run_pnr,flow/views.tcl,$(VIEW_WORK)/lib_$*.log)

# LEF
$(VIEWS)/$(DESIGN).lef: $(VIEW_BUILD)/6_final.odb flow/view_lef.tcl
	mkdir -p $(VIEW_WORK)
	IN_DB=$< OUT_LEF=$@ $(call run_pnr,flow/view_lef.tcl,$(VIEW_WORK)/lef.log)

$(VIEW_REPORTS)/check_lef.txt: $(VIEWS)/$(DESIGN).lef $(VIEW_BUILD)/6_final.odb scripts/check_lef.py $(VIEW_PIN_TABLE)
	mkdir -p $(VIEW_REPORTS)
	python3 scripts/check_lef.py --lef $< --def $(VIEW_BUILD)/6_final.def $(addprefix --pins ,$(VIEW_PIN_TABLE)) > $@ \
		|| { cat $@; exit 1; }

# SCAN CHAINS
$(VIEWS)/$(DESIGN).scan: $(VIEW_BUILD)/6_final.odb scripts/scan_chains.py
	mkdir -p $(VIEWS)
	python3 scripts/scan_chains.py --netlist $(VIEW_BUILD)/6_final.v --design $(DESIGN) --out $@

# PORT BUDGETS IN THE NOTES
# The integration notes' budget table must equal the hand-off SDCs. The second run shifts one delay by 1 ps and
# must fail, so the check is seen to catch an edited delay every time it runs.
VIEW_SDCS = $(foreach case,$(VIEW_CASES),$(VIEWS)/$(DESIGN)_$(case).sdc)
BUDGET_CHECK = python3 scripts/port_budgets.py check --doc doc/integration.rst --sdc-dir $(VIEWS) --design $(DESIGN)

check-budgets: $(VIEW_SDCS) scripts/port_budgets.py
	$(BUDGET_CHECK)
	if $(BUDGET_CHECK) --edit 1.0 > $(VIEW_WORK)/budgets_edited.txt; then \
		echo "port budgets: FAIL, the check passed with one delay edited by 1 ps"; exit 1; fi
	head -2 $(VIEW_WORK)/budgets_edited.txt

# Writes the table into the notes from the views of the layout named by BUDGET_SOURCE.
budget-table: $(VIEW_SDCS) scripts/port_budgets.py
	python3 scripts/port_budgets.py table --doc doc/integration.rst --sdc-dir $(VIEWS) --design $(DESIGN) \
		--source "$(BUDGET_SOURCE)"

.PHONY: check-budgets budget-table

# INPUT HOLD
# For the worst hold path from each input at FF, the capture register's skew against the reference register and
# the gap between early and late arrivals that the derates open on the tree.
$(VIEW_REPORTS)/input_hold_FF.txt: $(VIEWS)/$(DESIGN)_func_FF.sdc scripts/input_hold_cause.tcl
	DESIGN=$(DESIGN) NETLIST=$(VIEW_BUILD)/6_final.v SPEF=$(call view_spef,func_FF) SDC_VIEW=$< REPORT=$@ \
	$(VIEW_TIMER) scripts/input_hold_cause.tcl > $(VIEW_WORK)/input_hold_FF.log 2>&1 || { tail -20 $(VIEW_WORK)/input_hold_FF.log; exit 1; }
	grep "input hold cause" $(VIEW_WORK)/input_hold_FF.log

# SIGN-OFF FIGURES
# Sign-off's figures, its drop and power results, and each view report's figure beside them, with the tool that
# made each one.
$(VIEW_REPORTS)/signoff.txt: $(SIGNOFF_REPORT) $(foreach case,$(VIEW_CASES),$(VIEW_REPORTS)/timing_$(case).txt) \
		scripts/view_figures.py
	mkdir -p $(VIEW_REPORTS)/signoff
	python3 scripts/view_figures.py --signoff $(VIEW_SIGNOFF) --reports $(VIEW_REPORTS) --cases $(VIEW_CASES) \
		--copy $(VIEW_REPORTS)/signoff --out $@

# COPIES
$(VIEWS)/$(DESIGN).gds: $(VIEW_BUILD)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(VIEW_BUILD)/6_final.odb
	mkdir -p $(VIEWS)
	cp $(VIEW_BUILD)/6_final.v $@

$(VIEWS)/$(DESIGN)_%.spef: $(SIGNOFF_REPORT)
	mkdir -p $(VIEWS)
	cp $(VIEW_SIGNOFF)/parasitics/$*.spef $@

clean:
	rm -rf $(BUILD)

FORCE:

# ECC COUNTER SATURATION
# Each counter driven past 65,535 events through the register port, on the project's RTL unless COUNTER_DESIGN
# names the design.json of another tree. It runs in the simulator for seconds, outside sign-off's bench set.
COUNTER_DESIGN ?= design.json

check-counters:
	python3 scripts/check_counters.py prepare --design $(COUNTER_DESIGN) --work $(VERIF)/counters
	$(call run_simulation,$(VERIF)/counters/sources.f,pce_counter_tb,$(VERIF)/counters/simulation.log)
	python3 scripts/check_counters.py judge --work $(VERIF)/counters

.PHONY: check-counters

# ERR_INJECT RE-ARM
# Writes that replace an armed flip, meet its take, follow each other back to back or disarm, driven through the
# ports on the project's RTL unless INJECT_DESIGN names the design.json of another tree. The bench is always this
# tree's, and the reference model replays what it logged. It runs in the simulator for seconds.
INJECT_DESIGN ?= design.json

check-err-inject:
	python3 scripts/check_err_inject.py prepare --design $(INJECT_DESIGN) --work $(VERIF)/err_inject
	$(call run_simulation,$(VERIF)/err_inject/sources.f,pce_err_inject_tb,$(VERIF)/err_inject/simulation.log)
	python3 scripts/check_err_inject.py judge --work $(VERIF)/err_inject

.PHONY: check-err-inject

# SAVE TIME OVER THE RECORD LAYOUTS
# The full compute unit's save, with the workload's waves and with waves 0 to 15 on contiguous granules, at every
# BASE offset within 4 KB, in steps of 64 bytes, and every PITCH from 193 to 256, which together put the records'
# 4 KB boundaries in every place. The vectors, logs and figures go to build/save_sweep.
check-save-sweep: THREADS = 6
check-save-sweep:
	python3 scripts/save_sweep.py --threads $(THREADS)

.PHONY: check-save-sweep

# ENGINES ON THEIR NEXT WAVE
# test=wave_overlap, outside sign-off's twelve runs, with the port trace. The script confirms that every error
# response, bad beat and late FREE event that the run checks met an engine that had taken its next wave.
check-wave-overlap: THREADS = 6
check-wave-overlap:
	python3 scripts/check_wave_overlap.py --threads $(THREADS)

.PHONY: check-wave-overlap
