SHELL := /bin/bash
.DEFAULT_GOAL := help

NUM_CORES ?= 4
SIGNOFF_CORES ?= 8
export NUM_CORES

include model/model.mk
include tb/bench.mk
include flow/flow.mk
include flow/hrt_top/top.mk
include scripts/checks/checks.mk
include flow/views.mk

.PHONY: help ci ci-function ci-flow ci-check-floorplan ci-check-floorplan-bad ci-early ci-early-bank ci-early-top signoff signoff-bank signoff-top docs

help:
	@echo "make bench             testbench runs on the RTL (Verilator)"
	@echo "make bench-skew        the power_cycle run with the switched gates' reset synchronizer two edges late"
	@echo "make bench-skew-early  the switched reset and power cycle runs with that synchronizer two edges early"
	@echo "make bench-capture     the core reset runs with a check of the read data that the clk_reg side captures"
	@echo "make model             Murphi models of the learn messages and the bank pipeline"
	@echo "make ci                the checks that run on every landing"
	@echo "make bank-place        hrt_bank through placement (also bank-synth ... bank-abstract)"
	@echo "make top-place         hrt_top through placement (also top-synth ... top-final)"
	@echo "make signoff           both levels to GDS, their hand-off views, then sign-off of each"
	@echo "make views             GDS, LEF, Liberty, netlist, SPEF and SDC of both levels (build/views/)"
	@echo "make views-report      the top's timing model against the routed top, at SS and FF"
	@echo "make docs              the documents, with warnings as errors"

# CONTINUOUS INTEGRATION
# The bench, its coverage, mutants and skew runs, and the design files of both levels; the bank through global
# placement with the floorplan check and its planted faults, and the early sign-off of each level.
# Resizing, detailed placement and the placement report are left to the full flow.
# The top's early run needs the bank's views, taken from its global placement here so
# that CI does not route the bank. Their delays are those of unrepaired cells, which
# the early run does not judge.
# The sign-off runs of the bench and mutants need no layout, so they run as a make
# of their own beside the flow, whose steps stay in order: one after the other
# they took 21 min 44 s on a fresh clone (b76718e). The bank's early run needs only
# the global placement, so it runs beside the abstract and the top's synthesis.
# It is started as a plain command, not through make, because two makes at once
# would both rewrite the stage stamps. Their logs are printed at the end.
ci_early_bank = signoff run signoff/hrt_bank.toml --early $(bank_results)/3_3_place_gp.odb --out build/ci/bank_early \
	-j $(SIGNOFF_CORES)

ci:
	mkdir -p build/ci
	rm -f build/ci/function.status build/ci/bank_early.status
	{ $(MAKE) -j 5 --output-sync=target ci-function > build/ci/function.log 2>&1; echo $$? > build/ci/function.status; } & \
	$(MAKE) bank-global_place \
	&& { { $(ci_early_bank) > build/ci/bank_early.log 2>&1; echo $$? > build/ci/bank_early.status; } & \
	     $(MAKE) ci-flow ci-early-top docs bank_abstract_from=global_place; }; flow=$$?; wait; \
	cat build/ci/function.log; \
	test -f build/ci/bank_early.status && cat build/ci/bank_early.log; \
	echo "ci: flow steps exit $$flow, bank early run exit $$(cat build/ci/bank_early.status 2>/dev/null)," \
		"function steps exit $$(cat build/ci/function.status)"; \
	test $$flow = 0 && test "$$(cat build/ci/bank_early.status)" = 0 && test "$$(cat build/ci/function.status)" = 0
	@echo "ci: all steps passed"

# The function runs write to folders of their own and run side by side. The first
# four took 25 min 47 s of CI in a row on a fresh clone of a95f5a8 (ci21).
ci-function: ci-function-bank ci-function-top bench-skew bench-skew-early bench-capture

.PHONY: ci-function-bank ci-function-top
ci-function-bank:
	signoff run signoff/hrt_bank.toml --only lock,design,bench,coverage,mutants --out build/ci/bank_function -j $(SIGNOFF_CORES)

ci-function-top:
	signoff run signoff/hrt_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function -j $(SIGNOFF_CORES)

ci-flow: bank-global_place ci-check-floorplan ci-check-floorplan-bad

# In the database from global placement the cells are not yet legalized, and
# repair_design and the setup repair have not run. The keep-outs are therefore
# judged on the rows and fixed cells, and the utilization counts the cells before
# repair (54.6% against 54.8% after detailed placement, both from the databases of
# the CI run of 7ef6f25). Pins, chains, macros and settings are judged as before.
ci-check-floorplan: $(bank_stamps)/global_place.done
	$(call check_floorplan,3_3_place_gp.odb,global_place)

ci-check-floorplan-bad: $(bank_stamps)/global_place.done
	$(call check_floorplan_bad,3_3_place_gp.odb,global_place)

ci-early: ci-early-bank ci-early-top

ci-early-bank: bank-global_place
	$(ci_early_bank)

ci-early-top: top-synth
	signoff run signoff/hrt_top.toml --early $(top_results)/1_2_yosys.v --out build/ci/top_early -j $(SIGNOFF_CORES)

# DOCUMENTS
docs:
	mkdir -p build/docs
	/usr/bin/python3 -m sphinx -W -n -q -b html doc build/docs

# SIGN-OFF
# The project's checks read the final databases and netlists of both levels. The
# floorplan check lists the cells that the flow joined to the switched domain,
# which the clamp check then reads.
final_checks = CHECKS_TOP_ODB=$(top_results)/6_final.odb CHECKS_BANK_ODB=$(bank_results)/6_final.odb \
	CHECKS_TOP_NETLIST=$(top_results)/6_final.v CHECKS_BANK_NETLIST=$(bank_results)/6_final.v \
	CHECKS_SWITCHED_LIST=$(CHECKS_DIR)/top_floorplan/switched_cells.txt

signoff: views signoff-bank signoff-top
	$(MAKE) top-check-floorplan $(final_checks)
	$(MAKE) checks checks-bad $(final_checks)

signoff-bank: bank-final
	signoff run signoff/hrt_bank.toml -j $(SIGNOFF_CORES)

signoff-top: top-final
	signoff run signoff/hrt_top.toml -j $(SIGNOFF_CORES)
