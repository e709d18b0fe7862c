LEVEL ?= tre_tile
THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= $(or $(PYTHON_EXE),python3)

BUILD := build/$(LEVEL)
DESIGN := designs/$(LEVEL).json
TOP = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN))
FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))

export LEVEL THREADS TOP FILES
export BUILD_DIR := $(BUILD)

# the hardened tile's abstract and timing views, for the cluster
TILE_VIEWS ?= build/tre_tile
MACRO_VIEWS = $(if $(filter tre_cluster,$(LEVEL)),$(addprefix $(TILE_VIEWS)/,tre_tile.lef tre_tile_ss.lib tre_tile_ff.lib))
export TILE_VIEWS

LIBRARY := flow/lib/kit.tcl flow/lib/openroad.tcl flow/lib/scan.tcl
TOOLS = $(shell $(YOSYS) -V) $(shell $(OPENROAD) -version) $(FLOW_HOME)

SYNTH_INPUTS = $(DESIGN) $(FILES) flow/synth.tcl flow/lib/kit.tcl flow/$(LEVEL)/synth.tcl
FLOORPLAN_INPUTS = $(MACRO_VIEWS) flow/floorplan.tcl $(LIBRARY) flow/$(LEVEL)/setup.tcl \
  $(wildcard flow/$(LEVEL)/floorplan.tcl flow/$(LEVEL)/pdn.tcl flow/$(LEVEL)/pins.tcl) sdc/$(LEVEL).func.sdc
PLACE_INPUTS = $(wildcard flow/$(LEVEL)/place_*.tcl) flow/place.tcl flow/layout_image.py $(LIBRARY) flow/$(LEVEL)/setup.tcl flow/$(LEVEL)/eco.tcl \
  flow/$(LEVEL)/route.tcl \
  sdc/$(LEVEL).func.sdc
CTS_INPUTS = $(wildcard flow/$(LEVEL)/cts_*.tcl) flow/cts.tcl $(LIBRARY) flow/$(LEVEL)/setup.tcl flow/$(LEVEL)/clock.tcl flow/$(LEVEL)/eco.tcl \
  sdc/$(LEVEL).func.sdc
GRT_INPUTS = $(wildcard flow/$(LEVEL)/grt_*.tcl) flow/grt.tcl $(LIBRARY) flow/$(LEVEL)/setup.tcl flow/$(LEVEL)/eco.tcl flow/$(LEVEL)/route.tcl \
  sdc/$(LEVEL).func.sdc
ROUTE_INPUTS = $(wildcard flow/$(LEVEL)/route_*.tcl) flow/route.tcl $(LIBRARY) flow/$(LEVEL)/setup.tcl sdc/$(LEVEL).func.sdc
ECO_INPUTS = flow/route_eco.tcl flow/extract.tcl flow/lib/names.tcl $(LIBRARY) flow/$(LEVEL)/setup.tcl flow/$(LEVEL)/eco.tcl sdc/$(LEVEL).func.sdc
CHECK_INPUTS = flow/check.tcl scripts/check_floorplan.tcl $(LIBRARY) flow/$(LEVEL)/setup.tcl \
  sdc/$(LEVEL).func.sdc sdc/$(LEVEL).shift.sdc

# DRY=1 names the stages that would run, and runs none (the hashes of later stages then
# read the stored ones)
# A stage reruns only when the hash of its inputs, the tools, the thread count and the
# previous stage's hash differs from the one stored beside its output.
# $(1) stage, $(2) output, $(3) inputs, $(4) previous stage, $(5) command
define stage
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@hash=$$( { sha256sum $(3); echo "$(TOOLS) threads $(THREADS)$(6)"; \
	    $(if $(4),cat $(BUILD)/$(4).hash;) } | sha256sum | cut -c1-64 ) || exit 1; \
	if [ -f $(BUILD)/$(2) ] && [ "$$(cat $(BUILD)/$(1).hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(LEVEL) $(1): up to date"; \
	else \
	  if [ -n "$(DRY)" ]; then echo "$(LEVEL) $(1): would run"; exit 0; fi; \
	  rm -f $(BUILD)/$(1).hash; \
	  echo "$(LEVEL) $(1): running, log in $(BUILD)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  if ! { $(5); } > $(BUILD)/logs/$(1).log 2>&1; then \
	    tail -n 30 $(BUILD)/logs/$(1).log; echo "$(LEVEL) $(1): failed"; exit 1; \
	  fi; \
	  echo "$$hash" > $(BUILD)/$(1).hash; \
	  echo "$(LEVEL) $(1): $$(( $$(date +%s) - start )) s" | tee $(BUILD)/reports/$(1).time; \
	fi
endef

.PHONY: synth floorplan place check check-cases cts grt route eco fix finish clean reset-xcheck ci signoff cluster-study \
  flat-timing layout-targets ir-table ir-sustained workload-bench workload-power pictures handoff handoff-cases flat-timing-cases layout-targets-cases ir-table-cases \
  check-sdc-cases

synth:
	$(call stage,1_synth,1_synth.v,$(SYNTH_INPUTS),,$(YOSYS) -c flow/synth.tcl)

floorplan: synth
	$(call stage,2_floorplan,2_floorplan.odb,$(FLOORPLAN_INPUTS),1_synth,\
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/floorplan.tcl)

place: floorplan
	$(call stage,3_place,3_place.odb,$(PLACE_INPUTS),2_floorplan,\
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/place.tcl && \
	  $(PYTHON) flow/layout_image.py $(BUILD)/3_place.cells $(BUILD)/reports/3_place.png)

# the placed design against its constraints, and the tile against its floorplan and scan targets
FLOORPLAN_CHECK = $(if $(filter tre_tile,$(LEVEL)),\
  && DESIGN=$(BUILD)/3_place.odb $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl)

check: place
	$(call stage,3_check,reports/3_check_func.txt,$(CHECK_INPUTS),3_place,\
	  MODE=func $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/check.tcl && \
	  MODE=shift $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/check.tcl \
	  $(FLOORPLAN_CHECK))

# a case with an .expect file must fail the floorplan check with that message, any other
# must pass it
check-cases: flat-timing-cases layout-targets-cases ir-table-cases handoff-cases check-sdc-cases
	@mkdir -p $(BUILD)/cases
	@for design in tests/cases/*.def; do \
	  name=$$(basename $$design .def); \
	  DESIGN=$$design LEVEL=tre_tile $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl \
	    > $(BUILD)/cases/$$name.log 2>&1; \
	  status=$$?; \
	  if [ -f tests/cases/$$name.expect ]; then \
	    expected=$$(cat tests/cases/$$name.expect); \
	    if [ $$status -eq 0 ] || ! grep -q -F "$$expected" $(BUILD)/cases/$$name.log; then \
	      echo "$$design: does not fail with '$$expected'"; exit 1; \
	    fi; \
	    echo "$$design: fails as expected"; \
	  elif [ $$status -ne 0 ]; then \
	    echo "$$design: fails, log in $(BUILD)/cases/$$name.log"; exit 1; \
	  else \
	    echo "$$design: passes"; \
	  fi; \
	done

STA ?= sta

# the project's own checks of what signoff does not measure, on the sign-off runs'
# folders: flat timing and skew in both modes and corners, the floorplan and Vt targets
# of each level's final database, and the per-instance IR table
flat-timing:
	@status=0; \
	for mode in func shift; do \
	  for corner in ss ff; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner $(STA) -no_init -no_splash -exit -threads $(THREADS) \
	      scripts/flat_timing.tcl || status=1; \
	  done; \
	done; \
	exit $$status

layout-targets:
	LEVEL=tre_tile DESIGN=build/tre_tile/6_final.odb $(OPENROAD) -no_init -no_splash -exit scripts/layout_targets.tcl
	LEVEL=tre_cluster DESIGN=build/tre_cluster/6_final.odb $(OPENROAD) -no_init -no_splash -exit scripts/layout_targets.tcl

# sign-off run folders of the tile and the cluster for each workload
VIRUS_RUNS ?= build/signoff/tre_tile build/signoff/tre_cluster
SUSTAINED_RUNS ?= build/signoff/tre_tile_sustained build/signoff/tre_cluster_sustained
SIGNOFF ?= signoff

# power and ir of each level under the sustained workload, for the per-instance IR table:
# a configuration with the level's settings and that workload (scripts/sustained_config.py),
# judged by signoff in a folder of its own
IR_LEVELS ?= tre_tile tre_cluster
ir-sustained:
	@for level in $(IR_LEVELS); do \
	  $(PYTHON) scripts/sustained_config.py $$level build/sustained/$$level.toml \
	    --window sustained_from_ns sustained_to_ns || exit 1; \
	  $(SIGNOFF) run build/sustained/$$level.toml --only power,ir -j $(THREADS) \
	    --out build/signoff/$${level}_sustained || exit 1; \
	done

# power of every bench run as long as the power virus, over the whole run, at both
# levels, against the power virus's sign-off power; each run's length comes from a bench
# run of its own
# WORKLOAD_BENCH=0 reads a bench folder that 'make workload-bench' made before
WORKLOAD_PARALLEL ?= 2
WORKLOAD_BENCH ?= 1
workload-bench:
	$(SIGNOFF) run signoff/tre_tile.toml --only bench -j 2 --out build/signoff/tre_tile_bench

workload-power: $(if $(filter 1,$(WORKLOAD_BENCH)),workload-bench)
	$(PYTHON) scripts/workload_power.py --parallel $(WORKLOAD_PARALLEL) --threads $(THREADS)

# IR_TABLE_SOURCE names the runs that the table is made from, for doc/ir_table.rst; the
# document is written only when it is set, so that make signoff, which does not set it,
# leaves the committed document as it is. It reaches the script through the environment
# to keep its quotes intact.
ir-table:
	@[ -n "$(SUSTAINED_RUNS)" ] || { echo "ir-table: SUSTAINED_RUNS is not set"; exit 1; }
	$(PYTHON) scripts/ir_table.py --workload virus $(VIRUS_RUNS) --workload sustained $(SUSTAINED_RUNS) \
	  --output build/checks/ir_table.csv $(if $(IR_TABLE_SOURCE),--rst doc/ir_table.rst --source "$$IR_TABLE_SOURCE")

# the checks on their own cases; shell variables case, name and log name the case
define case_verdict
status=$$?; \
if [ -f $${case%.*}.expect ]; then \
  expected=$$(cat $${case%.*}.expect); \
  if [ $$status -eq 0 ] || ! grep -q -F -- "$$expected" $$log; then \
    echo "$$case: does not fail with '$$expected'"; exit 1; \
  fi; \
  echo "$$case: fails as expected"; \
elif [ $$status -ne 0 ]; then \
  echo "$$case: fails, log in $$log"; exit 1; \
else \
  echo "$$case: passes"; \
fi
endef

flat-timing-cases:
	@mkdir -p $(BUILD)/cases/flat_timing
	@for case in tests/cases/flat_timing/*.env; do \
	  name=$$(basename $$case .env); \
	  [ $$name = base ] && continue; \
	  log=$(BUILD)/cases/flat_timing/$$name.log; \
	  ( set -a; . tests/cases/flat_timing/base.env; . $$case; FLAT_REPORTS=$(BUILD)/cases/flat_timing/$$name; \
	    $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl ) > $$log 2>&1; \
	  $(case_verdict); \
	done

# the placed tile's constraint check on other constraints
check-sdc-cases:
	@mkdir -p build/tre_tile/cases/check_sdc
	@for case in tests/cases/check_sdc/*.env; do \
	  log=build/tre_tile/cases/check_sdc/$$(basename $$case .env).log; \
	  ( set -a; . $$case; LEVEL=tre_tile TOP=tre_tile BUILD_DIR=build/tre_tile CHECK_REPORTS=build/tre_tile/cases/check_sdc \
	    $(OPENROAD) -no_init -no_splash -exit flow/check.tcl ) > $$log 2>&1; \
	  $(case_verdict); \
	done

layout-targets-cases:
	@mkdir -p $(BUILD)/cases/layout_targets
	@for case in tests/cases/layout_targets/*.env; do \
	  log=$(BUILD)/cases/layout_targets/$$(basename $$case .env).log; \
	  ( set -a; . $$case; $(OPENROAD) -no_init -no_splash -exit scripts/layout_targets.tcl ) > $$log 2>&1; \
	  $(case_verdict); \
	done

ir-table-cases:
	@mkdir -p $(BUILD)/cases/ir_table
	@for case in tests/cases/ir_table/*.args; do \
	  log=$(BUILD)/cases/ir_table/$$(basename $$case .args).log; \
	  $(PYTHON) scripts/ir_table.py $$(cat $$case) > $$log 2>&1; \
	  $(case_verdict); \
	done

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# DETAILED_ROUTE_ITERATIONS caps the detailed router's passes, for a first layout that
# is allowed to keep markers; it counts into the hash of both routing stages
DETAILED_ROUTE_ITERATIONS ?=
export DETAILED_ROUTE_ITERATIONS
ROUTE_PASSES = $(if $(DETAILED_ROUTE_ITERATIONS), passes $(DETAILED_ROUTE_ITERATIONS))
# ECO_ROUTE_ITERATIONS caps the route ECO's passes alike; it defaults to the same cap
ECO_ROUTE_ITERATIONS ?= $(DETAILED_ROUTE_ITERATIONS)
export ECO_ROUTE_ITERATIONS
# ECO_REPAIR=1 repairs on the extracted routed database and routes what changed. Its
# detailed route works the whole layout again, near the route stage's own time. It is on
# for the cluster, whose run 5 left one slew pin as routed and met every limit after the
# ECO; the tile meets its limits as routed and keeps it off (runs/cluster_route.rst).
# It is passed to the stage's command alone: exported, the default of the make that runs
# 'make signoff' (LEVEL tre_tile, 0) reached the cluster's own make through the
# environment and turned its repair off.
ECO_REPAIR ?= $(if $(filter tre_cluster,$(LEVEL)),1,0)
ECO_PASSES = $(if $(ECO_ROUTE_ITERATIONS), passes $(ECO_ROUTE_ITERATIONS)) repair $(ECO_REPAIR)

cts: place
	$(call stage,4_cts,4_cts.odb,$(CTS_INPUTS),3_place,\
	  $(OPENROAD_RUN) flow/cts.tcl && \
	  $(PYTHON) flow/layout_image.py $(BUILD)/4_cts.cells $(BUILD)/reports/4_cts.png)

grt: cts
	$(call stage,5_grt,5_grt.odb,$(GRT_INPUTS),4_cts,$(OPENROAD_RUN) flow/grt.tcl)

route: grt
	$(call stage,5_route,5_route.odb,$(ROUTE_INPUTS),5_grt,$(OPENROAD_RUN) flow/route.tcl,$(ROUTE_PASSES))

# fill, database, netlist, abstract and parasitics; then GDS, and a timing view of each
# corner, each in a session of its own
FINISH_INPUTS = flow/finish.tcl flow/lib/names.tcl flow/gds.sh flow/views.tcl flow/gds_image.py $(LIBRARY) \
  flow/$(LEVEL)/setup.tcl sdc/$(LEVEL).func.sdc $(BLOCK_VIEWS)
# the tile's abstract and its layout, merged into the cluster's GDS
TILE_GDS ?= build/tre_tile/6_final.gds
BLOCK_VIEWS = $(if $(filter tre_cluster,$(LEVEL)),$(TILE_VIEWS)/tre_tile.lef $(TILE_GDS))
VIEW = LEVEL=$(LEVEL) TOP=$(TOP) BUILD_DIR=$(BUILD) VIEW_DB=$(BUILD)/6_final.odb VIEW_SPEF=$(BUILD)/6_final.spef \
  VIEW_DIR=$(BUILD) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/views.tcl

# repair on extracted wires, and detailed routing of what it changed
eco: route
	$(call stage,5_eco,5_eco.odb,$(ECO_INPUTS),5_route,\
	  $(if $(filter-out 0,$(ECO_REPAIR)),$(OPENROAD_RUN) flow/extract.tcl &&) ECO_REPAIR=$(ECO_REPAIR) $(OPENROAD_RUN) flow/route_eco.tcl,$(ECO_PASSES))

# output ports near the slew limit on the ECO's extracted wires: their drivers move to
# where the wires leave the rows; then the level's own edits (flow/LEVEL/final_eco.tcl),
# and only the nets that changed are routed again. The parasitics of the ECO's database
# are kept under the ECO stage's hash in 5_eco.spef.key, so that a rerun reuses them.
FIX_INPUTS = flow/final_eco.tcl $(wildcard flow/$(LEVEL)/final_eco.tcl) flow/lib/names.tcl $(LIBRARY) \
  flow/$(LEVEL)/setup.tcl sdc/$(LEVEL).func.sdc
fix: eco
	$(call stage,5_fix,5_fix.odb,$(FIX_INPUTS),5_eco,\
	  { [ "$$(cat $(BUILD)/5_eco.spef.key 2>/dev/null)" = "$$(cat $(BUILD)/5_eco.hash)" ] || \
	    { PHASE=extract $(OPENROAD_RUN) flow/final_eco.tcl && cat $(BUILD)/5_eco.hash > $(BUILD)/5_eco.spef.key; }; } && \
	  PHASE=fix $(OPENROAD_RUN) flow/final_eco.tcl)

finish: fix
	$(call stage,6_final,6_final.gds,$(FINISH_INPUTS),5_fix,\
	  $(OPENROAD_RUN) flow/finish.tcl && \
	  flow/gds.sh $(BUILD) $(TOP) $(BLOCK_VIEWS) && \
	  CORNER=ss $(VIEW) && CORNER=ff $(VIEW) && CORNER=tt $(VIEW) && \
	  $(PYTHON) flow/gds_image.py $(BUILD)/6_final.gds $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	    $(BUILD)/reports/6_final.png)

clean:
	rm -rf $(BUILD)

# early studies of the cluster floorplan: global route of the spine and static IR of
# the grid under a uniform power-virus load, on an abstract of the placed tile
cluster-study:
	$(MAKE) place LEVEL=tre_tile THREADS=$(THREADS)
	$(MAKE) synth LEVEL=tre_cluster THREADS=$(THREADS)
	TILE_LEF=build/tre_cluster/tre_tile_placed.lef $(OPENROAD) -no_init -no_splash -exit flow/tre_cluster/tile_abstract.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=tre_cluster TOP=tre_cluster BUILD_DIR=build/tre_cluster \
	  TILE_LEF=build/tre_cluster/tre_tile_placed.lef \
	  $(OPENROAD) -no_init -no_splash -exit -threads 4 flow/tre_cluster/route_early.tcl > build/tre_cluster/route_early.log 2>&1
	LEVEL=tre_cluster TOP=tre_cluster BUILD_DIR=build/tre_cluster TILE_LEF=build/tre_cluster/tre_tile_placed.lef \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 flow/tre_cluster/ir_early.tcl > build/tre_cluster/ir_early.log 2>&1
	cat build/tre_cluster/ir/ir_early.rpt

# hand-off views of each level from its final database, in build/handoff/LEVEL; the
# tile comes first, since the cluster ships its views
LEVELS ?= tre_tile tre_cluster

handoff:
	bash scripts/handoff.sh $(LEVELS)

# a case with an .expect file must fail the abstract check with that message, any other
# must pass it
handoff-cases:
	@mkdir -p $(BUILD)/cases/handoff
	@for case in tests/cases/handoff/*.env; do \
	  log=$(BUILD)/cases/handoff/$$(basename $$case .env).log; \
	  ( set -a; . $$case; $(OPENROAD) -no_init -no_splash -exit flow/handoff_lef.tcl ) > $$log 2>&1; \
	  $(case_verdict); \
	done

# layout pictures of the final layouts and IR maps of the power-virus sign-off runs,
# committed in runs/
KIT_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)
pictures:
	$(PYTHON) scripts/layout_pictures.py tile --def build/tre_tile/6_final.def --lef $(KIT_LEFS) \
	  --output runs/tre_tile_units.png
	$(PYTHON) scripts/layout_pictures.py cluster --def build/tre_cluster/6_final.def \
	  --lef $(KIT_LEFS) build/tre_tile/tre_tile.lef --output runs/tre_cluster_units.png
	$(PYTHON) scripts/layout_pictures.py ir --run build/signoff/tre_tile --lef $(KIT_LEFS) \
	  --output runs/tre_tile_ir.png
	$(PYTHON) scripts/layout_pictures.py ir --run build/signoff/tre_cluster \
	  --lef $(KIT_LEFS) build/tre_tile/tre_tile.lef --output runs/tre_cluster_ir.png

# four-state simulation: no control output unknown after reset
reset-xcheck:
	scripts/reset_xcheck.sh $(if $(NETLIST),--netlist "$(NETLIST)") $(if $(CELL_MODELS),--cell-models "$(CELL_MODELS)")

# every level to GDS, sign-off and the project's own checks; takes hours
signoff:
	bash scripts/signoff.sh

# the checks that CI runs on every landing
ci:
	bash scripts/ci.sh
