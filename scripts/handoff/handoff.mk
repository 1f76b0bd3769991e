REVISIONS := engineering production
MODES := func shift

# the engineering revision is what make all builds; the production ECO
# writes its levels beside it, timed with constraints of its own on top
revision_build = build/$(2)$(if $(filter production,$(1)),_prod)
revision_sdc = $(if $(filter production,$(1)),constraints/$(2)_prod.sdc)
revision_env = $(if $(filter production,$(1)),REVISION_SDC=constraints/$(2)_prod.sdc) \
  $(if $(filter zouk_blt,$(2)),BLOCK_VIEWS=build/handoff/$(1)/blt_slice/blt_slice)
revision_blocks = $(if $(filter zouk_blt,$(2)),$(foreach c,$(CORNERS),build/handoff/$(1)/blt_slice/blt_slice_$(c).lib))

handoff_kinds = .odb .gds .v .lef $(foreach c,$(CORNERS),_$(c).lib _$(c).spef) $(foreach m,$(MODES),_$(m).sdc)
handoff_files = $(foreach k,$(handoff_kinds),build/handoff/$(1)/$(2)/$(2)$(k)) \
  $(if $(filter zouk_blt,$(2)),build/handoff/$(1)/$(2)/pin_order.csv \
    $(foreach c,$(CORNERS),build/handoff/$(1)/$(2)/$(2)_latency_$(c).rpt))

.PHONY: handoff $(addprefix handoff-,$(REVISIONS))

handoff: $(addprefix handoff-,$(REVISIONS))

# one openroad session; a failed one leaves none of its files behind
# $(1) level, $(2) log name, $(3) environment, $(4) script, $(5) files
define handoff_session
	@mkdir -p $(@D) $(@D)/../logs
	@echo "handoff $(@D) $(2)"
	@LEVEL=$(1) THREADS=$(THREADS) OUT=$(@D) WORK=$(@D)/../logs $(3) $(OPENROAD) $(4) > $(@D)/../logs/$(2).log 2>&1 || \
	  { rm -f $(5); tail -20 $(@D)/../logs/$(2).log; exit 1; }
endef

# $(1) revision, $(2) level
define handoff_rules
handoff-$(1): $(call handoff_files,$(1),$(2))

build/handoff/$(1)/$(2)/$(2).odb: $(call revision_build,$(1),$(2))/final.odb
	@mkdir -p $$(@D)
	cp $$< $$@.tmp && mv $$@.tmp $$@

build/handoff/$(1)/$(2)/$(2).gds: $(call revision_build,$(1),$(2))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@.tmp && mv $$@.tmp $$@

build/handoff/$(1)/$(2)/$(2).v: $(call revision_build,$(1),$(2))/final.v
	@mkdir -p $$(@D)
	cp $$< $$@.tmp && mv $$@.tmp $$@

build/handoff/$(1)/$(2)/$(2).lef: $(call revision_build,$(1),$(2))/final.odb flow/common/abstract.tcl $(common) flow/$(2)/setup.tcl
	$$(call handoff_session,$(2),$(2)_abstract,DATABASE=$$<,flow/common/abstract.tcl,$$@)

# Liberty and parasitics of one corner from one session
build/handoff/$(1)/$(2)/$(2)_%.lib build/handoff/$(1)/$(2)/$(2)_%.spef: $(call revision_build,$(1),$(2))/final.odb \
  flow/common/timing_view.tcl $(common) flow/$(2)/setup.tcl $(call sdc,$(2)) $(call revision_sdc,$(1),$(2)) $(call revision_blocks,$(1),$(2))
	$$(call handoff_session,$(2),$(2)_timing_view_$$*,DATABASE=$$< CORNER=$$* $(call revision_env,$(1),$(2)),flow/common/timing_view.tcl,$$(@D)/$(2)_$$*.lib $$(@D)/$(2)_$$*.spef)

build/handoff/$(1)/$(2)/$(2)_%.sdc: $(call revision_build,$(1),$(2))/final.odb scripts/handoff/constraints.tcl $(common) \
  flow/$(2)/setup.tcl $(call sdc,$(2)) $(call revision_sdc,$(1),$(2)) $(foreach c,$(CORNERS),build/handoff/$(1)/$(2)/$(2)_$(c).spef) \
  $(call revision_blocks,$(1),$(2))
	$$(call handoff_session,$(2),$(2)_constraints_$$*,DATABASE=$$< MODE=$$* $(call revision_env,$(1),$(2)),scripts/handoff/constraints.tcl,$$@)

# the clock insertion inside the top at each corner, for the integration
# notes, on the files above
build/handoff/$(1)/$(2)/$(2)_latency_%.rpt: build/handoff/$(1)/$(2)/$(2)_%.lib scripts/handoff/latency.tcl $(common) \
  flow/$(2)/setup.tcl $(call sdc,$(2)) $(call revision_sdc,$(1),$(2)) $(call revision_blocks,$(1),$(2))
	$$(call handoff_session,$(2),$(2)_latency_$$*,DATABASE=$(call revision_build,$(1),$(2))/final.odb CORNER=$$* $(call revision_env,$(1),$(2)),scripts/handoff/latency.tcl,$$@)
endef

$(foreach r,$(REVISIONS),$(foreach l,$(LEVELS),$(eval $(call handoff_rules,$(r),$(l)))))

# the ECO writes each level's netlist with its database
$(foreach l,$(LEVELS),build/$(l)_prod/final.v): build/%/final.v: build/%/final.odb ;

# the fabric's pin order of each revision, and the committed table
build/handoff/%/zouk_blt/pin_order.csv: scripts/handoff/pin_order.tcl
	@mkdir -p $(@D) build/handoff/$*/logs
	DATABASE=$(call revision_build,$*,zouk_blt)/final.odb TABLE=$@ openroad -exit -no_init -threads 1 $< > build/handoff/$*/logs/pin_order.log 2>&1 || \
	  { rm -f $@; tail -20 build/handoff/$*/logs/pin_order.log; exit 1; }

build/handoff/engineering/zouk_blt/pin_order.csv: build/zouk_blt/final.odb
build/handoff/production/zouk_blt/pin_order.csv: build/zouk_blt_prod/final.odb

doc/pin_order.csv: build/zouk_blt/final.odb scripts/handoff/pin_order.tcl
	DATABASE=$< TABLE=$@ openroad -exit -no_init -threads 1 scripts/handoff/pin_order.tcl
