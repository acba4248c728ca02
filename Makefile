include tools/tools.mk
include tools/synth.mk
include tools/pnr.mk
include tools/equiv.mk
include tools/handoff.mk
include tests/cases.mk
include tests/checks.mk

SIGNOFF_CONFIG := signoff/brx_chip.toml
UNITS := solver equalizer gap_acc canceller io infra

.PHONY: test ci-bench ci-flow ci-early ci-equiv ci-checks unit signoff signoff-scripts signoff-ir signoff-em signoff-clock signoff-layers signoff-antenna signoff-checks signoff-equiv handoff clean-build

CI_RESULTS := build/flow/ci/results/ihp-sg13g2/brx_chip/base

# the checks that every landing runs, in order
test:
	$(MAKE) --no-print-directory ci-bench
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory ci-early
	$(MAKE) --no-print-directory ci-equiv
	$(MAKE) --no-print-directory ci-checks
	$(MAKE) --no-print-directory unit

# sign-off takes twelve bench runs at most, so the queue run goes on its own
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out build/signoff_ci_bench
	$(MAKE) --no-print-directory bench-sim-queue

# the flow through global placement and its checks, on a fresh synthesis
ci-flow: synth
	rm -rf build/flow/ci
	$(MAKE) --no-print-directory pnr-ci PNR_RUN=ci

# both read what ci-flow placed
ci-early:
	test -f $(CI_RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(CI_RESULTS)/3_place.def -j 4 --out build/signoff_ci_early

ci-equiv:
	test -f $(CI_RESULTS)/3_place.v
	$(MAKE) --no-print-directory equiv EQ_NETLIST=$(CI_RESULTS)/3_place.v

# four-state simulation, and the scan shift through both chains of the CI placement
ci-checks:
	$(MAKE) --no-print-directory checks SCAN_RUN=ci

# unit benches against the unit models
unit:
	for unit in $(UNITS); do $(MAKE) -C tests/unit/$$unit || exit 1; done

# every level from a clean checkout to GDS, then the whole sign-off and the
# project's own scripts; every step runs, and the first failure sets the exit
FINAL_RESULTS := build/flow/final/results/ihp-sg13g2/brx_chip/base
FINAL_REPORTS := build/flow/final/reports/ihp-sg13g2/brx_chip/base
SIGNOFF_OUT := build/signoff/brx_chip

signoff:
	@status=0; \
	$(MAKE) --no-print-directory synth || status=1; \
	$(MAKE) --no-print-directory pnr-final PNR_RUN=final || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k signoff-scripts || status=1; \
	exit $$status

# the targets that the sign-off command does not measure
signoff-scripts: signoff-ir signoff-em signoff-clock signoff-layers signoff-antenna signoff-checks signoff-equiv handoff

signoff-ir:
	python3 scripts/ir_report.py --ir $(SIGNOFF_OUT)/ir --clock-cells $(FINAL_REPORTS)/clock_6_final_slow.tsv

# current density of the grid at the same load, against the technology LEF's limits
signoff-em:
	python3 scripts/em_report.py --ir $(SIGNOFF_OUT)/ir --lef $(PNR_PLATFORM)/lef/sg13g2_tech.lef \
	  --def $(FINAL_RESULTS)/6_final.def --cell-lef $(PNR_PICTURE_LEFS)

signoff-clock:
	python3 scripts/clock_report.py slow=$(FINAL_REPORTS)/clock_6_final_slow.tsv fast=$(FINAL_REPORTS)/clock_6_final_fast.tsv

signoff-layers:
	python3 scripts/check_signal_layers.py $(FINAL_RESULTS)/6_final.def

# the kit's antenna deck on the sign-off GDS, with a protection diode counted only at the
# layers that already join it to the gate; the kit's own deck counts a diode that only a
# higher metal joins, and sign-off's check sees no more of an SRAM than its LEF
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR := build/antenna_strict
signoff-antenna:
	rm -rf $(ANTENNA_DIR)
	mkdir -p $(ANTENNA_DIR)
	sed -e "s/area(d) > 0.16 ? 1 : 0/0/" -e 's/{ var =>/{ "d" => diode, var =>/' \
	  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" \
	  $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/antenna.drc
	test $$(grep -c '"d" => diode\|has_diode., 0)\|? 0 : area' $(ANTENNA_DIR)/antenna.drc) -eq 3 \
	  || { echo "antenna deck: the diode edits did not apply"; exit 1; }
	klayout -b -r $(ANTENNA_DIR)/antenna.drc -rd input=$(abspath $(FINAL_RESULTS))/6_final_filled.gds -rd topcell=brx_chip \
	  -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb > $(ANTENNA_DIR)/antenna.log 2>&1 \
	  || { tail -20 $(ANTENNA_DIR)/antenna.log; exit 1; }
	python3 scripts/check_markers.py $(ANTENNA_DIR)/antenna.lyrdb --expect-rule Ant.a --expect-rule Ant.b_Metal1 \
	  --expect-rule Ant.b_TopMetal2 --expect-rule Ant.d_Via1 --expect-rule Ant.d_TopVia2

signoff-checks:
	$(MAKE) --no-print-directory checks SCAN_RUN=final SCAN_NETLIST=$(FINAL_RESULTS)/6_final.v \
	  XPROP_NETLIST=$(FINAL_RESULTS)/6_final.v CHECKS_BUILD=build/checks_final

# the routed netlist against the RTL, with the scan enable held low
signoff-equiv:
	$(MAKE) --no-print-directory equiv EQ_NETLIST=$(FINAL_RESULTS)/6_final.v

# GDS, LEF, Liberty, netlist, SPEF, SDC and pinout of the final layout
handoff: handoff-views

clean-build:
	rm -rf build/synth build/flow build/eq build/signoff*
