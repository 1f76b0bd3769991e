eco_slice := build/blt_slice_prod
eco_top := build/zouk_blt_prod
eco_slice_views := $(eco_slice)/blt_slice.lef $(eco_slice)/blt_slice.gds $(foreach c,$(CORNERS),$(eco_slice)/blt_slice_$(c).lib)
eco_inputs = $(common) eco/extract.tcl eco/eco.tcl eco/route.tcl flow/common/reroute.tcl flow/common/detour.tcl flow/$(1)/setup.tcl $(call sdc,$(1)) constraints/$(1)_prod.sdc

.PHONY: eco

# the production stepping of both levels, and the slice's views for the top
eco: $(eco_slice)/final.gds $(eco_top)/final.gds $(eco_slice_views)

signoff: eco

# the routed engineering database is extracted in a session of its own, since
# extraction drops the router's patches from the session's database; the
# repair and the detailed route are sessions of their own too, and the route
# runs again in a new session while it stops at pins without access points
# (exit code 3)
define run_eco
	@mkdir -p $(2)
	@echo "$(1) production ECO at $(THREADS) threads"
	@start=$$(date +%s); \
	LEVEL=$(1) THREADS=$(THREADS) DATABASE=build/$(1)/final.odb SPEF=$(2)/start.spef \
	  $(OPENROAD) eco/extract.tcl > $(2)/extract.log 2>&1 || { tail -20 $(2)/extract.log; exit 1; }; \
	LEVEL=$(1) THREADS=$(THREADS) ECO_START=build/$(1)/final.odb ECO_SPEF=$(2)/start.spef ECO_OUT=$(2) $(3) \
	  $(OPENROAD) eco/eco.tcl > $(2)/eco.log 2>&1 || { tail -20 $(2)/eco.log; exit 1; }; \
	start_db=$(2)/eco_placed.odb; \
	for attempt in 1 2 3 4 5; do \
	  LEVEL=$(1) THREADS=$(THREADS) ECO_OUT=$(2) ECO_ROUTE_START=$$start_db ECO_RETRY_DB=$(2)/eco_retry_$$attempt.odb $(3) \
	    $(OPENROAD) eco/route.tcl > $(2)/route_$$attempt.log 2>&1; status=$$?; \
	  cp $(2)/route_$$attempt.log $(2)/route.log; \
	  [ $$status -eq 3 ] || break; \
	  start_db=$(2)/eco_retry_$$attempt.odb; \
	done; \
	[ $$status -eq 0 ] || { tail -20 $(2)/route.log; exit 1; }; \
	echo "eco $$(( $$(date +%s) - start )) s at $(THREADS) threads" >> $(2)/times.txt; \
	grep -h "^eco" $(2)/eco.log $(2)/route.log || true
endef

$(eco_slice)/final.odb: build/blt_slice/final.odb $(call eco_inputs,blt_slice)
	$(call run_eco,blt_slice,$(eco_slice))

# the top's database holds the engineering slice's abstract, so the
# production slice must keep that abstract exactly
$(eco_top)/final.odb: build/zouk_blt/final.odb $(eco_slice_views) $(call eco_inputs,zouk_blt)
	@cmp build/blt_slice/blt_slice.lef $(eco_slice)/blt_slice.lef
	$(call run_eco,zouk_blt,$(eco_top),BLOCK_VIEWS=$(eco_slice)/blt_slice)

$(eco_slice)/final.gds: $(eco_slice)/final.odb eco/gds.sh
	eco/gds.sh blt_slice $(eco_slice) > $(eco_slice)/gds.log 2>&1 || { tail -20 $(eco_slice)/gds.log; exit 1; }

$(eco_top)/final.gds: $(eco_top)/final.odb eco/gds.sh $(eco_slice_views)
	eco/gds.sh zouk_blt $(eco_top) $(eco_slice)/blt_slice.lef > $(eco_top)/gds.log 2>&1 || { tail -20 $(eco_top)/gds.log; exit 1; }

# the production slice's views for the top, by the flow's own scripts: the
# abstract, and one timing view a corner, each in a session of its own
$(eco_slice)/blt_slice.lef: $(eco_slice)/final.odb flow/common/abstract.tcl $(common) flow/blt_slice/setup.tcl
	LEVEL=blt_slice THREADS=$(THREADS) DATABASE=$< OUT=$(eco_slice) \
	  $(OPENROAD) flow/common/abstract.tcl > $(eco_slice)/abstract.log 2>&1 || { tail -20 $(eco_slice)/abstract.log; exit 1; }

$(eco_slice)/blt_slice.gds: $(eco_slice)/final.gds
	cp $< $@

$(eco_slice)/blt_slice_%.lib: $(eco_slice)/final.odb flow/common/timing_view.tcl $(common) flow/blt_slice/setup.tcl $(call sdc,blt_slice) constraints/blt_slice_prod.sdc
	LEVEL=blt_slice THREADS=$(THREADS) DATABASE=$< OUT=$(eco_slice) CORNER=$* REVISION_SDC=constraints/blt_slice_prod.sdc \
	  $(OPENROAD) flow/common/timing_view.tcl > $(eco_slice)/timing_view_$*.log 2>&1 || { tail -20 $(eco_slice)/timing_view_$*.log; exit 1; }
