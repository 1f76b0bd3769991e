THREADS ?= 8
LEVELS := blt_slice zouk_blt
STAGES := synth floorplan global resize detail cts groute route closure
CORNERS := SS TT FF

export FLOW_HOME
OPENROAD := openroad -exit -no_init -threads $(THREADS)

# stage inputs, by content
common := flow/common/libs.tcl flow/common/setup.tcl
sdc = constraints/$(1).sdc constraints/$(1)_func.sdc constraints/$(1)_shift.sdc
rtl = $(shell python3 scripts/design_files.py $(1))
synth_inputs = flow/common/libs.tcl flow/common/synth.tcl flow/$(1)/setup.tcl $(call rtl,$(1))
floorplan_inputs = $(common) flow/common/floorplan.tcl flow/common/scan.tcl flow/$(1)/floorplan.tcl flow/$(1)/power.tcl flow/$(1)/setup.tcl $(call sdc,$(1)) \
  $(if $(filter zouk_blt,$(1)),$(slice_views))
global_inputs = $(common) flow/common/global.tcl flow/common/stitch.tcl flow/$(1)/setup.tcl $(wildcard flow/$(1)/place.tcl flow/$(1)/trunk.tcl) $(call sdc,$(1))
resize_inputs = $(common) flow/common/resize.tcl flow/$(1)/setup.tcl $(call sdc,$(1))
detail_inputs = $(common) flow/common/detail.tcl flow/$(1)/setup.tcl $(call sdc,$(1))
cts_inputs = $(common) flow/common/cts.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(wildcard flow/$(1)/trunk.tcl flow/$(1)/balance.tcl flow/$(1)/slice_view.tcl) $(call sdc,$(1))
groute_inputs = $(common) flow/common/groute.tcl flow/$(1)/setup.tcl $(call sdc,$(1)) eco/clock_split.tcl $(wildcard flow/$(1)/groute.tcl)
route_inputs = $(common) flow/common/route.tcl flow/$(1)/setup.tcl $(call sdc,$(1))
closure_inputs = $(common) flow/common/closure.tcl flow/common/reroute.tcl flow/common/detour.tcl flow/$(1)/setup.tcl $(call sdc,$(1)) \
  eco/extract.tcl eco/eco.tcl eco/route.tcl eco/port_budgets.tcl eco/clock_split.tcl eco/detour_cells.tcl \
  $(if $(filter zouk_blt,$(1)),eco/clock_balance.tcl eco/delay_trim.tcl flow/zouk_blt/slice_view.tcl,eco/leaf_driver.tcl)
gds_inputs = scripts/gds.sh
abstract_inputs = $(common) flow/common/abstract.tcl flow/$(1)/setup.tcl
timing_view_inputs = $(common) flow/common/timing_view.tcl flow/common/view_corrections.py flow/$(1)/setup.tcl $(call sdc,$(1))
slice_views := build/blt_slice/blt_slice.lef build/blt_slice/blt_slice.gds \
  $(foreach c,$(CORNERS),build/blt_slice/blt_slice_$(c).lib build/blt_slice/blt_slice_$(c).min.lib)

.PHONY: all FORCE ci ci-flow early proofs check-floorplan signoff clean-% $(foreach l,$(LEVELS),$(addsuffix -$(l),$(STAGES)))

all: build/blt_slice/final.gds build/zouk_blt/final.gds $(slice_views)

stage_file = build/$(2)/$(if $(filter synth,$(1)),synth.v,$(if $(filter closure,$(1)),final.odb,$(1).odb))
$(foreach l,$(LEVELS),$(foreach s,$(STAGES),$(eval $(s)-$(l): $(call stage_file,$(s),$(l)))))

define stamp_rule
build/%/$(1).hash: FORCE
	@scripts/stamp.sh $$@ $$(call $(1)_inputs,$$*)
endef
$(foreach s,$(STAGES) gds abstract timing_view,$(eval $(call stamp_rule,$(s))))

# a stage runs, logs and times itself, and saves its database
define run_stage
	@mkdir -p build/$(1)
	@echo "$(1) $(2) at $(THREADS) threads"
	@start=$$(date +%s); \
	LEVEL=$(1) THREADS=$(THREADS) $(3) $(OPENROAD) flow/common/$(2).tcl > build/$(1)/$(2)$(4).log 2>&1 || { tail -20 build/$(1)/$(2)$(4).log; exit 1; }; \
	echo "$(2)$(4) $$(( $$(date +%s) - start )) s at $(THREADS) threads" >> build/$(1)/times.txt; \
	grep -h "setup WNS" build/$(1)/$(2)$(4).log || true
endef

build/%/synth.v: build/%/synth.hash
	@echo "$* synth"
	@start=$$(date +%s); \
	LEVEL=$* OUT_DIR=build/$* RTL_FILES="$(call rtl,$*)" yosys -c flow/common/synth.tcl > build/$*/synth.log 2>&1 || { tail -20 build/$*/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s at 1 thread" >> build/$*/times.txt
	@mv build/$*/synth.v.tmp $@

build/%/floorplan.odb: build/%/synth.v build/%/floorplan.hash
	$(call run_stage,$*,floorplan)

# the top's floorplan reads the slice's views, which are built first: the
# stamp alone hashed them as they stood, and the top was once placed with
# the views of an earlier slice
build/zouk_blt/floorplan.hash: $(slice_views)

build/%/global.odb: build/%/floorplan.odb build/%/global.hash
	$(call run_stage,$*,global)

build/%/resize.odb: build/%/global.odb build/%/resize.hash
	$(call run_stage,$*,resize)

build/%/detail.odb: build/%/resize.odb build/%/detail.hash
	$(call run_stage,$*,detail)

build/%/cts.odb: build/%/detail.odb build/%/cts.hash
	$(call run_stage,$*,cts)

build/%/groute.odb: build/%/cts.odb build/%/groute.hash
	$(call run_stage,$*,groute)

build/%/route.odb: build/%/groute.odb build/%/route.hash
	$(call run_stage,$*,route)

build/%/final.odb: build/%/route.odb build/%/closure.hash
	$(call run_stage,$*,closure)

# the top's closure is a repair on its routed, extracted database by the
# ECO's scripts, under the base constraints, in sessions of their own: the
# closure stage's own round rerouted the changed nets in the repair's
# session, and did not converge (28,239 router markers on the build of
# 951cc08), while the ECO's route of 3,572 changed nets of the production
# top converged with none. Four rounds: the third repairs setup with the
# delay cells free, and its routes left hold misses on the top of e718998
# (-1.4 ps at FF, g_port[2].u_sto.skid_data[106] to sto_data[356]) and a
# data pin at 140.9 ps, which a fourth round with the same settings, tried
# outside make on that top, repaired by its own extraction (setup +11.8 ps,
# hold +4.9 ps; runs/clean_signoff.rst)
# The stage's own database is taken out of the way at once, so that a build
# stopped during the rounds leaves no final.odb to pass for the level's
build/zouk_blt/final.odb: build/zouk_blt/route.odb build/zouk_blt/closure.hash
	$(call run_stage,zouk_blt,closure)
	rm build/zouk_blt/final.odb
	$(call run_eco,zouk_blt,build/zouk_blt/repair,ECO_MODE=closure,4,build/zouk_blt/closure_routed.odb)
	for ext in odb def v; do cp build/zouk_blt/repair/final.$$ext build/zouk_blt/final.$$ext; done

# the slice's closure takes two rounds of the same repair on its closure
# stage's database, and then moves the drivers of far, slow clock leaves
# (eco/leaf_driver.tcl). On the slice of 9fdade7 the closure stage left a
# detoured data net of 182 um for 25 um at 295 ps and a gated leaf at
# 67.5 ps at TT (the command's electrical and clock slew limits), which the
# two rounds and the driver's move, tried outside make at 4 threads on that
# slice, took to none: every layout check of the command passed, setup
# +37.1 ps and hold +4.6 ps (runs/signoff_last_gating.rst)
build/blt_slice/final.odb: build/blt_slice/route.odb build/blt_slice/closure.hash
	$(call run_stage,blt_slice,closure)
	for ext in odb def v; do mv build/blt_slice/final.$$ext build/blt_slice/closure_stage.$$ext; done
	$(call run_eco,blt_slice,build/blt_slice/repair,ECO_MODE=closure,2,build/blt_slice/closure_stage.odb)
	$(call run_leaf_driver,blt_slice,build/blt_slice/leaf_driver,build/blt_slice/repair/final.odb,build/blt_slice/repair/final.spef)
	for ext in odb def v; do cp build/blt_slice/leaf_driver/final.$$ext build/blt_slice/final.$$ext; done

build/blt_slice/final.gds: build/blt_slice/final.odb build/blt_slice/gds.hash
	scripts/gds.sh blt_slice > build/blt_slice/gds.log 2>&1 || { tail -20 build/blt_slice/gds.log; exit 1; }

build/zouk_blt/final.gds: build/zouk_blt/final.odb build/zouk_blt/gds.hash $(slice_views)
	scripts/gds.sh zouk_blt build/blt_slice/blt_slice.lef > build/zouk_blt/gds.log 2>&1 || { tail -20 build/zouk_blt/gds.log; exit 1; }

# the slice's views for the top: abstract, layout and one timing view a
# corner, each written in a session of its own
build/blt_slice/blt_slice.lef: build/blt_slice/final.odb build/blt_slice/abstract.hash
	$(call run_stage,blt_slice,abstract)

build/blt_slice/blt_slice.gds: build/blt_slice/final.gds
	cp $< $@

build/blt_slice/blt_slice_%.lib: build/blt_slice/final.odb build/blt_slice/timing_view.hash
	$(call run_stage,blt_slice,timing_view,CORNER=$*,_$*)

# the view for min delays comes from the same session
# (explicit rules: the pattern rule above would take it for a corner named FF.min)
$(foreach c,$(CORNERS),$(eval build/blt_slice/blt_slice_$(c).min.lib: build/blt_slice/blt_slice_$(c).lib ; test -f $$@))

# the routed levels' pictures in the README
doc/images/blt_slice_routed.png: build/blt_slice/final.odb scripts/layout_image.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=build/blt_slice/final.def -rd out_file=$@ -rd width=480 -r scripts/layout_image.py

doc/images/zouk_blt_routed.png: build/zouk_blt/final.odb scripts/layout_image.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=build/zouk_blt/final.def -rd out_file=$@ -rd width=640 \
	  -rd extra_lefs=$(CURDIR)/build/blt_slice/blt_slice.lef -r scripts/layout_image.py

# the top after its clock tree, while it is not yet routed
doc/images/zouk_blt_cts.png: build/zouk_blt/cts.odb scripts/layout_image.py scripts/write_def.tcl
	DATABASE=build/zouk_blt/cts.odb DEF=build/zouk_blt/cts.def openroad -exit -no_init scripts/write_def.tcl > /dev/null
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=build/zouk_blt/cts.def -rd out_file=$@ -rd width=640 \
	  -rd extra_lefs=$(CURDIR)/build/blt_slice/blt_slice.lef -r scripts/layout_image.py

# proofs that the surviving mutants change no output, outside CI
proofs:
	sby -f -d build/formal/variance_sign tests/formal/variance_sign.sby
	sby -f -d build/formal/swapper_lead tests/formal/swapper_lead.sby
	sby -f --prefix build/formal/tile_end tests/formal/tile_end.sby


# the test command of every landing
ci:
	THREADS=$(THREADS) sh scripts/ci.sh

# continuous integration: the slice through global placement, its checks and
# the early sign-off runs
ci-flow:
	THREADS=$(THREADS) scripts/ci_flow.sh

check-floorplan: build/blt_slice/detail.odb
	LEVEL=blt_slice STAGE=detail THREADS=$(THREADS) $(OPENROAD) scripts/check_floorplan.tcl

early: build/blt_slice/global.odb build/zouk_blt/synth.v
	signoff run signoff/blt_slice.toml --early build/blt_slice/global.odb --out build/signoff/blt_slice.early -j $(THREADS)
	signoff run signoff/zouk_blt.toml --early build/zouk_blt/synth.v --out build/signoff/zouk_blt.early -j $(THREADS)

clean-%:
	rm -rf build/$*

FORCE:

.PRECIOUS: $(foreach s,$(STAGES) gds abstract timing_view,build/%/$(s).hash)

include scripts/handoff/handoff.mk

include eco/eco.mk

# every level to GDS, the sign-off command on each, and the project's own
# checks, outside CI: scripts/signoff.sh in four parts, each started once
# what it reads is built, so that a slice is signed off while the top is
# still being built and the engineering top while the production top's ECO
# runs (make -j3). The top's run at 14 jobs took 51 minutes, and the machine
# used at most 24.1 GB with the production top's ECO routing beside it
# (runs/zouk_blt_closure_eco.rst). The production top's part waits for the
# engineering top's command run only (the script's lock), not for its own
# checks, which then run beside it
TOP_THREADS ?= 14
signoff_run = THREADS=$(THREADS) TOP_THREADS=$(TOP_THREADS) sh scripts/signoff.sh
.PHONY: signoff-slice signoff-slice_prod signoff-top signoff-top_prod
signoff-slice: build/blt_slice/final.gds $(slice_views)
	$(signoff_run) slice
signoff-slice_prod: $(eco_slice)/final.gds $(eco_slice_views)
	$(signoff_run) slice_prod
signoff-top: build/zouk_blt/final.gds $(slice_views) signoff-slice
	$(signoff_run) top
signoff-top_prod: $(eco_top)/final.gds $(eco_slice_views) signoff-slice_prod build/zouk_blt/final.gds
	$(signoff_run) top_prod
signoff: signoff-slice signoff-slice_prod signoff-top signoff-top_prod
	$(signoff_run) summary
