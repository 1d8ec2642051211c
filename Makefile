# Rebuild engine build

CONFIG := signoff/rebuild_engine.toml
export FLOW_HOME ?= /opt/orfs/flow
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
JOBS ?= 8

.PHONY: all ci lint bench mutants coverage early checks signoff model clean

all: place

# Flow stages and views
-include flow/flow.mk

# Protocol models (outside CI)
-include murphi/model.mk

# Lint the RTL
lint:
	verilator --lint-only -Wall -Wno-MULTITOP -Wno-DECLFILENAME -Wno-TIMESCALEMOD -Wno-SPECIFYIGN checks/kit_models.vlt \
	  --top-module rebuild_engine $(RTL_FILES) \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x256.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v

# Run the testbench through sign-off
bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

# Mutants and coverage
mutants:
	signoff run $(CONFIG) -j $(JOBS) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) -j $(JOBS) --only coverage --out build/signoff/coverage

# Constraints and taps on the placed database
early: build/flow/3_gpl.odb
	signoff run $(CONFIG) -j $(JOBS) --early build/flow/3_gpl.odb --out build/signoff/early

# Scan shift and four-state simulations of the netlists
#
# SCAN_NETLIST may also name a placed database, whose netlist is written
# first. The _bad targets damage a copy of the netlist and pass only when the
# check fails on it. SIM_TIMEOUT bounds each simulation, in seconds: the
# final netlist's scan shift runs beside `signoff run` in `make signoff`,
# and there it took over 1,800 s on the routed block of run16.
SCAN_NETLIST ?= build/flow/6_final.v
FOUR_STATE_NETLIST ?= build/synth/$(TOP).v
SIM_MODELS := build/checks/models/asap7_models.v
SIM_TIMEOUT ?= 3600
STDCELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
RAM_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/,fakeram7_256x256.v fakeram_256x128.v fakeram_256x64.v)

.PHONY: scan_shift scan_shift_bad four_state four_state_bad

# Copy the kit's models for Icarus
#
# The kit models RVT only, so each cell is repeated under the LVT and SLVT
# names. Flop and latch outputs get a 10 ps delay, because with zero delays a
# flop behind a deeper clock tree or clock gate would sample the new value of
# its neighbour. The macro models lose their specify blocks, whose edge paths
# Icarus cannot parse. Two physical cells that the kit's Verilog lacks get
# empty models.
$(SIM_MODELS): $(STDCELL_MODELS) $(RAM_MODELS)
	@mkdir -p $(@D)
	@test -n "$(filter %SEQ_RVT_TT_220101.v,$(STDCELL_MODELS))" || { echo "checks: FAIL no sequential cell models in $(FLOW_HOME)"; exit 1; }
	for flavor in R L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' $(STDCELL_MODELS); \
	  printf 'module DECAPx2b_ASAP7_75t_%s;\nendmodule\nmodule TAPCELL_WITH_FILLER_ASAP7_75t_%s;\nendmodule\n' $$flavor $$flavor; \
	done > $@.new
	sed '/^\s*specify/,/^\s*endspecify/d' $(RAM_MODELS) >> $@.new
	@grep -q 'buf #0.01 (QN, ' $@.new || { echo "checks: FAIL no flop output delay set in $@"; exit 1; }
	mv $@.new $@

scan_shift: $(SIM_MODELS) $(SCAN_NETLIST) build/tech/tech.tcl
	env NETLIST=$(SCAN_NETLIST) MODELS=$(SIM_MODELS) OUT=build/checks/scan_shift TIMEOUT=$(SIM_TIMEOUT) \
	  $(OPENROAD) checks/scan_shift.tcl

scan_shift_bad: $(SIM_MODELS) $(SCAN_NETLIST) build/tech/tech.tcl
	for damage in broken scan_enable wrong_clock; do \
	  env NETLIST=$(SCAN_NETLIST) MODELS=$(SIM_MODELS) OUT=build/checks/scan_shift_$$damage TIMEOUT=$(SIM_TIMEOUT) DAMAGE=$$damage \
	    $(OPENROAD) checks/scan_shift.tcl || exit 1; \
	done

four_state: $(SIM_MODELS) $(FOUR_STATE_NETLIST)
	env NETLIST=$(FOUR_STATE_NETLIST) MODELS=$(SIM_MODELS) OUT=build/checks/four_state TIMEOUT=$(SIM_TIMEOUT) \
	  tclsh checks/four_state.tcl

four_state_bad: $(SIM_MODELS) $(FOUR_STATE_NETLIST)
	env NETLIST=$(FOUR_STATE_NETLIST) MODELS=$(SIM_MODELS) OUT=build/checks/four_state_bad TIMEOUT=$(SIM_TIMEOUT) DAMAGE=upd_ready \
	  tclsh checks/four_state.tcl

# Hand-off views against the routed block
#
# VIEW_DIR, VIEW_FLOW_DIR and VIEW_TECH_DIR may name another run's views,
# database and technology set-up. view_check_bad damages copies of the SS
# model and the abstract and passes only when the check catches both.
VIEW_DIR ?= $(VIEWS)
VIEW_FLOW_DIR ?= build/flow
VIEW_TECH_DIR ?= build/tech
VIEW_CHECK := env VIEWS_DIR=$(VIEW_DIR) FLOW_DIR=$(VIEW_FLOW_DIR) TECH_DIR=$(VIEW_TECH_DIR) TIMEOUT=$(SIM_TIMEOUT)

.PHONY: view_check view_check_bad

view_check:
	$(VIEW_CHECK) OUT=build/checks/view_check tclsh checks/view_check.tcl

view_check_bad:
	$(VIEW_CHECK) OUT=build/checks/view_check_bad DAMAGE=1 tclsh checks/view_check.tcl

# Surviving allocator mutant against the original
#
# mutant_proof fails when the outputs differ and also when the induction does
# not close. mutant_proof_bad checks the caught mutant on the same line and
# passes only when the bounded check finds the difference.
.PHONY: mutant_proof mutant_proof_bad

mutant_proof:
	@mkdir -p build/formal
	tests/formal/mutant_proof.sh 330 "stored_order == 3'(order)" "(order == 0 || stored_order == 3'(order))"

mutant_proof_bad:
	@mkdir -p build/formal
	! tests/formal/mutant_proof.sh 330 "write_index[INDEX_BITS-1:5] == (INDEX_BITS-5)'(group)" "(order == 0 || write_index[INDEX_BITS-1:5] == (INDEX_BITS-5)'(group))"
	grep -q "DONE (FAIL" build/formal/proof_bmc.log

# Continuous integration
#
# The mutant run takes about 5 minutes on 4 threads and coverage under a
# minute, on top of about 35 minutes for the flow through global placement.
ci: lint bench mutants coverage gpl early four_state four_state_bad
	$(MAKE) check_floorplan DB=build/flow/3_gpl.odb
	$(MAKE) test_checks DB=build/flow/3_gpl.odb CASES=gpl_more_cells

# Full sign-off from a clean checkout, with the project's own checks
#
# Every check runs even when an earlier one fails, and the target fails if
# any of them did. The project's checks run beside `signoff run`, in that
# order, and their log is shown once both are done (in eco-6 the sign-off run
# took 78 minutes and the checks after it 27 more). SIGNOFF_ARGS=--record
# writes the run's main figures to runs/signoff.csv, which is then committed.
SIGNOFF_ARGS ?=
signoff: final views
	@mkdir -p build/checks; \
	( status=0; \
	  $(MAKE) check_floorplan DB=build/flow/6_final.odb || status=1; \
	  $(MAKE) rc_correlation || status=1; \
	  $(MAKE) rc_causes || status=1; \
	  $(MAKE) scan_shift SCAN_NETLIST=build/flow/6_final.v || status=1; \
	  $(MAKE) four_state || status=1; \
	  $(MAKE) view_check || status=1; \
	  exit $$status ) > build/checks/project_checks.log 2>&1 & checks=$$!; \
	status=0; \
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	wait $$checks || { status=1; echo "signoff: a project check failed"; }; \
	echo "signoff: the project's checks, from build/checks/project_checks.log:"; \
	cat build/checks/project_checks.log; \
	if [ $$status -ne 0 ]; then echo "signoff: at least one check failed"; fi; \
	exit $$status

clean:
	rm -rf build/*
