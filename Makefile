NUM_CORES ?= 8
TAPS ?= 2
FLOW_HOME ?= /opt/orfs/flow

BUILD ?= $(CURDIR)/build/rutland_jdc
override BUILD := $(abspath $(BUILD))
RESULTS := $(BUILD)/results
STAMPS := $(BUILD)/stamps
DESIGN_CONFIG := $(CURDIR)/flow/rutland_jdc/config.mk
CHECK_ODB ?= $(RESULTS)/3_place.odb
RTL ?= $(sort $(wildcard $(CURDIR)/rtl/*.v))
SDC ?= $(CURDIR)/constraints/rutland_jdc_func.sdc

# the platform overwrites DONT_USE_CELLS in its own config, so it is set here;
# DFFHQx4 has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(BUILD) \
	RESULTS_DIR=$(RESULTS) LOG_DIR=$(BUILD)/logs REPORTS_DIR=$(BUILD)/reports OBJECTS_DIR=$(BUILD)/objects \
	NUM_CORES=$(NUM_CORES) TAPS=$(TAPS) SDC_FILE=$(abspath $(SDC)) VERILOG_FILES="$(abspath $(RTL))" DONT_USE_CELLS="$(DONT_USE)"

SYNTH_INPUTS := $(RTL) $(SDC) $(DESIGN_CONFIG)
# the check and picture scripts read the layout and build nothing
FLOORPLAN_INPUTS := $(DESIGN_CONFIG) $(SDC) \
	$(addprefix $(CURDIR)/flow/rutland_jdc/,floorplan.tcl pdn.tcl pins.tcl) \
	$(addprefix $(CURDIR)/flow/lib/,scan.tcl taps.tcl)
PLACE_INPUTS := $(FLOORPLAN_INPUTS) \
	$(addprefix $(CURDIR)/flow/lib/,global_place.tcl spares.tcl scan_enable.tcl)

# The clock tree and every later stage read layout.mk, which adds their own
# settings to config.mk, so that a change there leaves synthesis and
# placement as they are.
LAYOUT_CONFIG := $(CURDIR)/flow/rutland_jdc/layout.mk
LAYOUT := $(subst DESIGN_CONFIG=$(DESIGN_CONFIG),DESIGN_CONFIG=$(LAYOUT_CONFIG),$(ORFS))
CTS_INPUTS := $(LAYOUT_CONFIG) $(PLACE_INPUTS) $(CURDIR)/flow/rutland_jdc/clock.tcl \
	$(CURDIR)/flow/lib/scan_order.tcl $(CURDIR)/flow/lib/port_clocks.tcl
ROUTE_INPUTS := $(CTS_INPUTS)
FINAL_INPUTS := $(ROUTE_INPUTS) $(CURDIR)/flow/lib/layer_rc.tcl

# floorplan.tcl places the macros itself, so the flow's macro placer is
# skipped; it also refuses the fixed sample bus registers (MPL-0050)
FLOORPLAN_STEPS := $(ORFS) do-2_1_floorplan && \
	cp $(RESULTS)/2_1_floorplan.odb $(RESULTS)/2_2_floorplan_macro.odb && \
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# filler cells come with detailed routing's last step; the flow's density
# fill is empty on this platform, and the GDS is streamed from 6_final.def;
# the routed database and its parasitics are kept apart for the ECO, which
# starts from them again whenever it runs
FINAL_STEPS := $(LAYOUT) do-5_3_fillcell do-5_route do-5_route.sdc && \
	$(LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
	$(LAYOUT) do-gds && \
	cp $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill_routed.odb && \
	cp $(RESULTS)/6_final.spef $(RESULTS)/6_final_routed.spef

# A stage runs when the hash of its inputs' content, settings and the stage
# before it differs from the one kept at its last good run.
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( { echo "$(TAPS) $(DONT_USE) $(RTL) $(SDC)"; cat $(2) $(3); } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(STAMPS)/$(1) && start=$$(date +%s) && \
		$(4) && \
		echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD)/stage_times.txt && \
		echo $$hash > $(STAMPS)/$(1); \
	fi
endef

.PHONY: all synth floorplan global-place place cts global-route route final eco eco-slew handoff signoff \
	ci-flow checks check-floorplan picture ci clean four-leg ir-worst flat-four r13-source r13 handoff-13 \
	signoff-rutland_jdc signoff-rutland_jdc_13 check-final

all: place

synth:
	$(call stage,synth,$(SYNTH_INPUTS),,$(ORFS) do-yosys-canonicalize do-yosys do-1_synth)
	@cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(STAMPS)/synth,$(FLOORPLAN_STEPS))

global-place: floorplan
	$(call stage,global-place,$(PLACE_INPUTS),$(STAMPS)/floorplan,$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: global-place
	$(call stage,place,$(PLACE_INPUTS),$(STAMPS)/global-place,$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

cts: place
	$(call stage,cts,$(CTS_INPUTS),$(STAMPS)/place,$(LAYOUT) do-4_1_cts do-4_cts)

# the congestion report is kept with each global route, whatever its outcome
global-route: cts
	$(call stage,global-route,$(ROUTE_INPUTS),$(STAMPS)/cts,$(LAYOUT) do-5_1_grt)

route: global-route
	$(call stage,route,$(ROUTE_INPUTS),$(STAMPS)/global-route,$(LAYOUT) do-5_2_route)

final: route
	$(call stage,final,$(FINAL_INPUTS),$(STAMPS)/route,$(FINAL_STEPS))

# The timing ECO repairs what the routed block still misses with the final
# report's extracted parasitics, by Vt swaps that keep every wire, moves any
# register left on a branch of the clock tree to a leaf and routes the two
# nets again, and remakes the final database and the GDS.
ECO_INPUTS := $(FINAL_INPUTS) $(addprefix $(CURDIR)/flow/rutland_jdc/,eco.tcl eco_apply.tcl eco_route.tcl) \
	$(CURDIR)/flow/lib/leaf_registers.tcl
eco: final
	$(call stage,eco,$(ECO_INPUTS),$(STAMPS)/final,$(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/rutland_jdc/eco.tcl RUN_LOG_NAME_STEM=7_eco && \
		$(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/rutland_jdc/eco_apply.tcl RUN_LOG_NAME_STEM=7_eco_apply && \
		{ $(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/rutland_jdc/eco_route.tcl RUN_LOG_NAME_STEM=7_eco_route || \
		$(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/rutland_jdc/eco_route.tcl RUN_LOG_NAME_STEM=7_eco_route_2 || \
		$(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/rutland_jdc/eco_route.tcl RUN_LOG_NAME_STEM=7_eco_route_3; } && \
		$(LAYOUT) do-6_report && $(LAYOUT) do-gds)

# Slew repair on the routed block: a net whose loads still see more than the
# target after the timing ECO is split by buffers placed in the fill and
# routed again, and the final report and the GDS are made again. Without such
# a net nothing changes. A second and a third run take the nets on which the
# router stopped (DRT-1231) as well.
SLEW_INPUTS := $(ECO_INPUTS) $(CURDIR)/flow/rutland_jdc/eco_slew.tcl
eco-slew: eco
	$(call stage,eco-slew,$(SLEW_INPUTS),$(STAMPS)/eco,rm -f $(RESULTS)/eco_slew_changed.txt && \
		{ $(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/rutland_jdc/eco_slew.tcl RUN_LOG_NAME_STEM=7_eco_slew || \
		$(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/rutland_jdc/eco_slew.tcl RUN_LOG_NAME_STEM=7_eco_slew_2 || \
		$(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/rutland_jdc/eco_slew.tcl RUN_LOG_NAME_STEM=7_eco_slew_3; } && \
		if [ -f $(RESULTS)/eco_slew_changed.txt ]; then $(LAYOUT) do-6_report && $(LAYOUT) do-gds; fi)

# Release 1.3 is a new layout of release 1.1's sources with every patch in
# eco/ applied to a copy: HOLD, and the stream port closed at the edge at
# which rst_n is sampled low. The same stages run in a build folder of its own.
R13 := $(CURDIR)/build/rutland_jdc_13
R13_SOURCE := $(R13)/source

r13-source:
	scripts/eco_source.sh $(R13_SOURCE)

r13: r13-source
	$(MAKE) --no-print-directory eco-slew BUILD=$(R13) RTL="$$(ls $(R13_SOURCE)/rtl/*.v | tr '\n' ' ')"

# views for chip integration, from the final database
handoff: eco-slew
	scripts/handoff.sh $(RESULTS) $(CURDIR)/build/handoff

handoff-13: r13
	scripts/handoff.sh $(R13)/results $(CURDIR)/build/handoff_13

# Every check runs, and the target fails afterwards if any of them failed.
# The IR analysis at the worst bump position (four threads) runs beside the
# sign-off run.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the same run.
# The views come first, since sign-off holds the committed ones equal to them.
signoff: signoff-rutland_jdc signoff-rutland_jdc_13

signoff-rutland_jdc: eco-slew
	@mkdir -p $(CURDIR)/build/signoff
	@failed=""; \
	scripts/handoff.sh $(RESULTS) $(CURDIR)/build/handoff || failed="$$failed handoff"; \
	scripts/ir_worst.sh > /dev/null & ir_worst=$$!; \
	scripts/four_leg.sh > /dev/null || failed="$$failed four_leg"; \
	signoff run signoff/rutland_jdc.toml --out build/signoff/rutland_jdc -j $(NUM_CORES) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	RESULTS_DIR=$(RESULTS) openroad -no_init -no_splash -exit $(CURDIR)/flow/lib/final_netlist.tcl \
		> $(BUILD)/logs/6_final_netlist.log 2>&1 || failed="$$failed write_verilog"; \
	NETLIST=$(RESULTS)/6_final.v scripts/flat_four.sh > /dev/null || failed="$$failed flat_four"; \
	scripts/scan_shift.sh $(RESULTS)/6_final.v build/scan_shift_final || failed="$$failed scan_shift"; \
	scripts/reset_xcheck.sh || failed="$$failed reset_xcheck"; \
	scripts/sram_read_check.sh > /dev/null || failed="$$failed sram_read_check"; \
	rm -f $(BUILD)/reports/check_floorplan.pass; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final \
		CHECK_ODB=$(RESULTS)/6_final.odb CHECK_FINAL=1 > /dev/null 2>&1; \
	test -f $(BUILD)/reports/check_floorplan.pass || failed="$$failed check_floorplan"; \
	scripts/routed_reports.sh || failed="$$failed routed_reports"; \
	ROUTED_ODB=$(RESULTS)/6_final.odb openroad -no_init -no_splash -exit scripts/hold_buffers.tcl \
		> $(BUILD)/reports/hold_buffers.txt 2>&1 && grep -qx "hold_buffers: PASS" $(BUILD)/reports/hold_buffers.txt \
		|| failed="$$failed hold_buffers"; \
	wait $$ir_worst || failed="$$failed ir_worst"; \
	if [ -n "$$failed" ]; then echo "signoff-rutland_jdc: FAILED:$$failed"; exit 1; fi; \
	echo "signoff-rutland_jdc: every step passed"

# The same scripts on release 1.3's database, with its own views and
# patched sources.
signoff-rutland_jdc_13: r13
	@mkdir -p $(CURDIR)/build/signoff
	@failed=""; \
	scripts/handoff.sh $(R13)/results $(CURDIR)/build/handoff_13 || failed="$$failed handoff"; \
	IR_CONFIG=$(CURDIR)/signoff/rutland_jdc_13.toml IR_LEF=$(CURDIR)/build/handoff_13/rutland_jdc.lef \
		IR_OUT=$(CURDIR)/build/ir_worst_13 IR_STAMP=$(R13)/stamps/eco-slew scripts/ir_worst.sh > /dev/null & ir_worst=$$!; \
	HANDOFF=$(CURDIR)/build/handoff_13 REPORT=$(CURDIR)/build/four_leg_13/four_leg.rpt \
		scripts/four_leg.sh > /dev/null || failed="$$failed four_leg"; \
	signoff run signoff/rutland_jdc_13.toml --out build/signoff/rutland_jdc_13 -j $(NUM_CORES) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	RESULTS_DIR=$(R13)/results openroad -no_init -no_splash -exit $(CURDIR)/flow/lib/final_netlist.tcl \
		> $(R13)/logs/6_final_netlist.log 2>&1 || failed="$$failed write_verilog"; \
	NETLIST=$(R13)/results/6_final.v SS_SPEF=$(CURDIR)/build/signoff/rutland_jdc_13/parasitics/SS.spef \
		FF_SPEF=$(CURDIR)/build/signoff/rutland_jdc_13/parasitics/FF.spef REPORT=$(CURDIR)/build/flat_four_13/flat_four.rpt \
		scripts/flat_four.sh > /dev/null || failed="$$failed flat_four"; \
	scripts/scan_shift.sh $(R13)/results/6_final.v build/scan_shift_13 || failed="$$failed scan_shift"; \
	scripts/reset_xcheck.sh $(R13_SOURCE)/rtl build/reset_xcheck_13 || failed="$$failed reset_xcheck"; \
	SRAM_READ_BENCH=$(R13_SOURCE)/tb/rutland_jdc_tb.sv SRAM_READ_DESIGN=$(CURDIR)/eco/rutland_jdc_13.json \
		scripts/sram_read_check.sh $(R13_SOURCE)/rtl build/sram_read_check_13 > /dev/null || failed="$$failed sram_read_check"; \
	$(MAKE) --no-print-directory check-final BUILD=$(R13) > /dev/null 2>&1 || failed="$$failed check_floorplan"; \
	REPORT_LOGS=$(R13)/logs CLOCKS_REPORT=$(R13)/reports/clocks.rpt LOOPS_REPORT=$(R13)/reports/loops.rpt \
		scripts/routed_reports.sh $(R13)/results/6_final.odb $(SDC) $(R13)/results/6_final.spef || failed="$$failed routed_reports"; \
	ROUTED_ODB=$(R13)/results/6_final.odb openroad -no_init -no_splash -exit scripts/hold_buffers.tcl \
		> $(R13)/reports/hold_buffers.txt 2>&1 && grep -qx "hold_buffers: PASS" $(R13)/reports/hold_buffers.txt \
		|| failed="$$failed hold_buffers"; \
	wait $$ir_worst || failed="$$failed ir_worst"; \
	if [ -n "$$failed" ]; then echo "signoff-rutland_jdc_13: FAILED:$$failed"; exit 1; fi; \
	echo "signoff-rutland_jdc_13: every step passed"

# the floorplan and scan check on a final database
check-final:
	@rm -f $(BUILD)/reports/check_floorplan.pass
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final \
		CHECK_ODB=$(RESULTS)/6_final.odb CHECK_FINAL=1
	@test -f $(BUILD)/reports/check_floorplan.pass || { echo "check_floorplan: FAILED"; exit 1; }

# four copies stacked as on the chip, from the hand-off views
four-leg: handoff
	scripts/four_leg.sh

# four copies timed flat from the final netlist and sign-off's parasitics
flat-four: eco-slew
	NETLIST=$(RESULTS)/6_final.v scripts/flat_four.sh

# static drop with the chip's bump grid at its worst position over a copy
ir-worst: handoff
	scripts/ir_worst.sh

checks: place
	@rm -f $(BUILD)/reports/checks.pass
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/checks.tcl RUN_LOG_NAME_STEM=checks \
		CHECK_ODB=$(CHECK_ODB) CHECK_SDC=$(SDC)
	@test -f $(BUILD)/reports/checks.pass || { echo "checks: FAILED"; exit 1; }

check-floorplan: place
	@rm -f $(BUILD)/reports/check_floorplan.pass
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_ODB=$(CHECK_ODB)
	@test -f $(BUILD)/reports/check_floorplan.pass || { echo "check_floorplan: FAILED"; exit 1; }

ci-flow: checks check-floorplan

# the test command: model, bench, coverage and mutants, the flow through
# global placement with its checks, and the early sign-off run on it
ci:
	scripts/ci.sh $(NUM_CORES)

picture:
	PICTURE_ODB=$(RESULTS)/$(if $(wildcard $(RESULTS)/6_final.odb),6_final.odb,3_place.odb) \
	PICTURE=$(BUILD)/layout.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit $(CURDIR)/flow/lib/picture.tcl
	convert $(BUILD)/layout.png -resize 560x -colors 32 PNG8:$(CURDIR)/doc/images/layout.png

clean:
	rm -rf $(BUILD)
