TOP_BUILD := build/ptc_top
TOP_STAMPS := $(TOP_BUILD)/stamps
# the top is built on the routed slice's hand-off views
SLICE_ABSTRACT ?= build/ptc_slice/views
FLOW_HOME ?= /opt/orfs/flow
TOP_ENV := FLOW_HOME=$(FLOW_HOME) TOP_BUILD=$(TOP_BUILD) SLICE_ABSTRACT=$(SLICE_ABSTRACT)
TOP_OPENROAD := $(TOP_ENV) openroad -threads 4 -no_init -exit
TOP_FLOORPLAN_CHECK := openroad -exit -no_init -python scripts/check_floorplan.py --

TOP_SLICE_LEF := $(SLICE_ABSTRACT)/ptc_slice.lef
TOP_SLICE_LIBS := $(SLICE_ABSTRACT)/ptc_slice_slow.lib $(SLICE_ABSTRACT)/ptc_slice_typ.lib $(SLICE_ABSTRACT)/ptc_slice_fast.lib
TOP_RTL := $(sort $(wildcard rtl/top/*.sv)) rtl/common/ptc_clkgate.sv rtl/slice/ptc_slice.sv
TOP_SETTINGS := flow/top/settings.tcl flow/common/libraries.tcl
TOP_SDC := constraints/ptc_top.func.sdc constraints/ptc_top.codec_off.sdc constraints/ptc_top.shift.sdc
TOP_BACKEND := $(TOP_SETTINGS) flow/top/backend.tcl flow/top/read_libraries.tcl flow/common/timing_report.tcl \
	flow/common/vt_share.tcl
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(TOP_SLICE_LEF)
TOP_CELL_GDS := $(foreach vt,L R,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# the routed slice's own stream, once its views exist
TOP_SLICE_GDS ?= $(SLICE_BUILD)/views/ptc_slice.gds
TOP_VIEWS := $(addprefix $(TOP_BUILD)/views/,ptc_top.gds ptc_top.lef ptc_top.v ptc_top.sdc ptc_top.upf ptc_top.bumps.csv \
	ptc_top.func.sdc ptc_top.codec_off.sdc ptc_top.shift.sdc $(foreach corner,slow typ fast,ptc_top_$(corner).spef ptc_top_$(corner).lib))

.PHONY: top-synth top-floorplan top-scan top-place top-picture top-ir top-bumps-bad \
	top-stitch top-cts top-global-route top-route top-eco top-eco-route top-final top-gds top-views top-picture-routed \
	check-floorplan-top check-floorplan-top-bad clean-top

top-synth: $(TOP_BUILD)/1_synth.v
top-scan: $(TOP_BUILD)/2_1_scan.odb
top-floorplan: $(TOP_BUILD)/2_3_pdn.odb
top-place: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/reports/place_timing_SS.txt $(TOP_BUILD)/reports/place_timing_FF.txt
top-picture: $(TOP_BUILD)/ptc_top.png
top-ir: $(TOP_BUILD)/reports/ir.txt
top-stitch: $(TOP_BUILD)/4_1_stitch.odb
top-cts: $(TOP_BUILD)/4_2_cts.odb
top-global-route: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-eco: $(TOP_BUILD)/5_3_eco.odb
top-eco-route: $(TOP_BUILD)/5_4_eco_route.odb
top-final: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/reports/final_timing_SS.txt $(TOP_BUILD)/reports/final_timing_FF.txt
top-gds: $(TOP_BUILD)/6_final.gds
top-views: $(TOP_VIEWS)
top-picture-routed: $(TOP_BUILD)/ptc_top_routed.png

# A stage reruns when the hash of its inputs changes, never on a new date alone.
$(TOP_STAMPS)/%: FORCE
	@flow/common/stamp.sh $@ $(filter-out FORCE,$^)

# run STAGE, COMMAND: the log goes to logs/STAGE.log and the run time to reports/run_times.txt
define top_run
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "ptc_top $(1)"
	@start=$$(date +%s); $(2) > $(TOP_BUILD)/logs/$(1).log 2>&1; status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" | tee -a $(TOP_BUILD)/reports/run_times.txt; \
	  if [ $$status -ne 0 ]; then tail -n 30 $(TOP_BUILD)/logs/$(1).log; exit $$status; fi
endef

# the slice is a black box from its RTL ports, so synthesis needs no slice view
$(TOP_STAMPS)/synth: $(TOP_RTL) flow/top/synth.tcl $(TOP_SETTINGS)
$(TOP_BUILD)/1_synth.v: $(TOP_STAMPS)/synth
	$(call top_run,1_synth,$(TOP_ENV) yosys -c flow/top/synth.tcl)

# scan flops before the floorplan, so that the clamp banks are packed with their final cells
$(TOP_STAMPS)/scan: $(TOP_BUILD)/1_synth.v flow/top/scan.tcl flow/common/scan_swap.tcl $(TOP_SETTINGS) $(TOP_SLICE_LEF)
$(TOP_BUILD)/2_1_scan.odb: $(TOP_STAMPS)/scan
	$(call top_run,2_1_scan,TOP_NETLIST=$(TOP_BUILD)/1_synth.v $(TOP_OPENROAD) flow/top/scan.tcl)

$(TOP_STAMPS)/floorplan: $(TOP_BUILD)/2_1_scan.odb flow/top/floorplan.tcl flow/top/pins.tcl $(TOP_SETTINGS)
$(TOP_BUILD)/2_2_floorplan.odb $(TOP_BUILD)/floorplan.json &: $(TOP_STAMPS)/floorplan
	$(call top_run,2_2_floorplan,$(TOP_OPENROAD) flow/top/floorplan.tcl)

$(TOP_STAMPS)/bumps: $(TOP_BUILD)/floorplan.json flow/top/bumps.py
$(TOP_BUILD)/bumps.csv: $(TOP_STAMPS)/bumps
	$(call top_run,2_3_bumps,python3 flow/top/bumps.py $(TOP_BUILD)/floorplan.json $@)
	@cat $(TOP_BUILD)/logs/2_3_bumps.log

# the feed points are written into the sign-off configuration's included sources file
$(TOP_STAMPS)/pdn: $(TOP_BUILD)/2_2_floorplan.odb $(TOP_BUILD)/bumps.csv flow/top/pdn.tcl flow/top/read_libraries.tcl \
		$(TOP_SETTINGS) $(TOP_SLICE_LIBS)
$(TOP_BUILD)/2_3_pdn.odb signoff/ptc_top.sources.toml &: $(TOP_STAMPS)/pdn
	$(call top_run,2_3_pdn,$(TOP_OPENROAD) flow/top/pdn.tcl)

$(TOP_STAMPS)/place: $(TOP_BUILD)/2_3_pdn.odb flow/top/place.tcl flow/top/pins.tcl flow/top/port_buffers.tcl flow/top/read_libraries.tcl \
		$(TOP_SETTINGS) $(TOP_SDC)
$(TOP_BUILD)/3_place.odb: $(TOP_STAMPS)/place
	$(call top_run,3_place,$(TOP_OPENROAD) flow/top/place.tcl)

# placed timing at each corner, in a session of its own
$(TOP_BUILD)/reports/place_timing_%.txt: $(TOP_BUILD)/3_place.odb flow/top/report_timing.tcl flow/top/path_classes.tcl $(TOP_SDC)
	$(call top_run,3_timing_$*,TIMING_CORNER=$* TIMING_DB=$< TIMING_REPORT=$@ $(TOP_OPENROAD) flow/top/report_timing.tcl)

$(TOP_BUILD)/reports/ir.txt: $(TOP_BUILD)/3_place.odb signoff/ptc_top.sources.toml flow/top/ir.tcl $(TOP_SETTINGS)
	$(call top_run,3_ir,$(TOP_OPENROAD) flow/top/ir.tcl)
	grep -E "^(static drop on|Total power|Worstcase voltage|Worstcase IR drop|Percentage drop)" $(TOP_BUILD)/logs/3_ir.log > $@

# power intent read by OpenROAD against the placed database, and a broken copy whose faults must all be found
.PHONY: check-upf check-upf-bad
TOP_UPF_CHECK := $(TOP_ENV) openroad -threads 4 -no_init -exit scripts/check_upf.tcl

check-upf: $(TOP_BUILD)/3_place.odb upf/ptc_top.upf scripts/check_upf.tcl
	UPF_FILE=upf/ptc_top.upf UPF_DB=$< $(TOP_UPF_CHECK)

check-upf-bad: $(TOP_BUILD)/3_place.odb tests/cases/bad_upf/ptc_top.upf scripts/check_upf.tcl
	@mkdir -p $(TOP_BUILD)/logs
	@UPF_FILE=tests/cases/bad_upf/ptc_top.upf UPF_DB=$< $(TOP_UPF_CHECK) > $(TOP_BUILD)/logs/check_upf_bad.log 2>&1; status=$$?; \
	grep -E "^(FAIL|check_upf)" $(TOP_BUILD)/logs/check_upf_bad.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL u_slice5 in the switched domain" $(TOP_BUILD)/logs/check_upf_bad.log && \
	    grep -q "^FAIL iso_slice2_copy4 clamp value 1" $(TOP_BUILD)/logs/check_upf_bad.log; then \
	  echo "UPF check rejected the broken copy"; \
	else echo "UPF check passed the broken copy or missed a planted fault"; exit 1; fi

# the image is drawn without a display
$(TOP_BUILD)/ptc_top.png: $(TOP_BUILD)/3_place.odb flow/top/picture.tcl
	$(call top_run,3_picture,QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) flow/top/picture.tcl)
	convert $(TOP_BUILD)/ptc_top_full.png -resize 800x $@

# back end
$(TOP_STAMPS)/stitch: $(TOP_BUILD)/3_place.odb flow/top/stitch.tcl flow/top/port_buffers.tcl flow/common/scan_stitch.tcl $(TOP_BACKEND) $(TOP_SDC)
$(TOP_BUILD)/4_1_stitch.odb $(TOP_BUILD)/reports/scan_chains.txt $(TOP_BUILD)/reports/scan_chain_flops.txt &: $(TOP_STAMPS)/stitch
	$(call top_run,4_1_stitch,$(TOP_OPENROAD) flow/top/stitch.tcl)

$(TOP_STAMPS)/cts: $(TOP_BUILD)/4_1_stitch.odb flow/top/cts.tcl flow/top/clock_balance.tcl $(TOP_BACKEND) $(TOP_SDC) $(TOP_SLICE_LIBS)
$(TOP_BUILD)/4_2_cts.odb: $(TOP_STAMPS)/cts
	$(call top_run,4_2_cts,$(TOP_OPENROAD) flow/top/cts.tcl)

$(TOP_STAMPS)/global_route: $(TOP_BUILD)/4_2_cts.odb flow/top/global_route.tcl flow/top/clock_balance.tcl flow/top/eco_sizing.tcl flow/top/path_classes.tcl flow/top/port_guides.tcl $(TOP_BACKEND) $(TOP_SDC) $(TOP_SLICE_LIBS)
$(TOP_BUILD)/5_1_grt.odb: $(TOP_STAMPS)/global_route
	$(call top_run,5_1_global_route,$(TOP_OPENROAD) flow/top/global_route.tcl)

$(TOP_STAMPS)/route: $(TOP_BUILD)/5_1_grt.odb flow/top/detail_route.tcl $(TOP_BACKEND)
$(TOP_BUILD)/5_2_route.odb: $(TOP_STAMPS)/route
	$(call top_run,5_2_route,$(TOP_OPENROAD) flow/top/detail_route.tcl)

$(TOP_STAMPS)/extract: $(TOP_BUILD)/5_2_route.odb flow/top/extract.tcl $(TOP_BACKEND)
$(TOP_BUILD)/5_2_route.spef: $(TOP_STAMPS)/extract
	$(call top_run,5_2_extract,$(TOP_OPENROAD) flow/top/extract.tcl)

# last violations by threshold swaps on the routed database, which keep the routing
$(TOP_STAMPS)/eco: $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_2_route.spef flow/top/eco.tcl flow/top/eco_sizing.tcl flow/top/port_guides.tcl flow/common/eco.tcl $(TOP_BACKEND) $(TOP_SDC) $(TOP_SLICE_LIBS)
$(TOP_BUILD)/5_3_eco.odb: $(TOP_STAMPS)/eco
	$(call top_run,5_3_eco,$(TOP_OPENROAD) flow/top/eco.tcl)

# The ECO that needs new wires (clock pin moves, delay cells), on the ECO stage's database, rerouting only the
# changed nets.
$(TOP_STAMPS)/eco_route: $(TOP_BUILD)/5_3_eco.odb $(TOP_BUILD)/5_2_route.spef flow/top/eco_route.tcl flow/top/eco_route_detail.tcl flow/top/eco_sizing.tcl flow/common/eco.tcl $(TOP_BACKEND) $(TOP_SDC) $(TOP_SLICE_LIBS)
$(TOP_BUILD)/5_4_eco_route.odb: $(TOP_STAMPS)/eco_route
	$(call top_run,5_4_eco_route,$(TOP_OPENROAD) flow/top/eco_route.tcl)

$(TOP_STAMPS)/final: $(TOP_BUILD)/5_4_eco_route.odb flow/top/final.tcl $(TOP_BACKEND) $(TOP_SDC) $(TOP_SLICE_LIBS)
$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.sdc \
		$(foreach corner,slow typ fast,$(TOP_BUILD)/6_final_$(corner).spef) &: $(TOP_STAMPS)/final
	$(call top_run,6_final,$(TOP_OPENROAD) flow/top/final.tcl)

# routed timing at each corner, in a session of its own
$(TOP_BUILD)/reports/final_timing_%.txt: $(TOP_BUILD)/6_final.odb flow/top/final_timing.tcl $(TOP_SDC) $(TOP_SLICE_LIBS)
	$(call top_run,6_timing_$*,TIMING_CORNER=$* TIMING_REPORT=$@ $(TOP_OPENROAD) flow/top/final_timing.tcl)

# Cells stay instances of the library's own layouts. The slices take the routed slice's stream when it exists,
# and stay empty cells otherwise, with a warning in the log.
$(TOP_STAMPS)/gds: $(TOP_BUILD)/6_final.def flow/common/stream.py $(wildcard $(TOP_SLICE_GDS))
$(TOP_BUILD)/6_final.gds: $(TOP_STAMPS)/gds
	$(call top_run,6_gds,klayout -b -r flow/common/stream.py -rd tech=$(TOP_PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_CELL_GDS) $(wildcard $(TOP_SLICE_GDS))" \
	  -rd black_boxes="$(if $(wildcard $(TOP_SLICE_GDS)),,ptc_slice)" \
	  -rd def_file=$(TOP_BUILD)/6_final.def -rd top=ptc_top -rd out=$@)
	@grep -h WARNING $(TOP_BUILD)/logs/6_gds.log || true

# view NAME, CORNER, MODE, MORE: one session on the routed layout for a timing model or a mode's constraints
define top_view
$(call top_run,7_views_$(1),$(TOP_ENV) VIEW_LEVEL=top VIEW_CORNER=$(2) VIEW_MODE=$(3) VIEW_DB=$(TOP_BUILD)/6_final.odb \
	  VIEW_SPEF=$(TOP_BUILD)/6_final_$(2).spef VIEW_DIR=$(TOP_BUILD)/views $(4) openroad -threads 4 -no_init -exit flow/views/timing_views.tcl)

endef

# hand-off views from the routed layout
$(TOP_STAMPS)/views: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds flow/top/views.tcl flow/views/timing_views.tcl \
		upf/ptc_top.upf $(TOP_BUILD)/bumps.csv $(TOP_SDC) $(TOP_BACKEND) $(TOP_SLICE_LIBS)
$(TOP_VIEWS) &: $(TOP_STAMPS)/views
	@mkdir -p $(TOP_BUILD)/views
	$(call top_run,7_views,$(TOP_OPENROAD) flow/top/views.tcl)
	cp $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/views/ptc_top.gds
	cp $(TOP_BUILD)/6_final.v $(TOP_BUILD)/views/ptc_top.v
	for corner in slow typ fast; do cp $(TOP_BUILD)/6_final_$$corner.spef $(TOP_BUILD)/views/ptc_top_$$corner.spef; done
	cp upf/ptc_top.upf $(TOP_BUILD)/views/ptc_top.upf
	cp $(TOP_BUILD)/bumps.csv $(TOP_BUILD)/views/ptc_top.bumps.csv
	$(foreach corner,slow typ fast,$(call top_view,lib_$(corner),$(corner),func,VIEW_LIBERTY=$(TOP_BUILD)/views/ptc_top_$(corner).lib))
	$(foreach mode,func codec_off shift,$(call top_view,sdc_$(mode),slow,$(mode),))

$(TOP_BUILD)/ptc_top_routed.png: $(TOP_BUILD)/6_final.odb flow/top/picture_routed.tcl
	$(call top_run,6_picture,QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) flow/top/picture_routed.tcl)
	convert $(TOP_BUILD)/ptc_top_routed_full.png -resize 800x $@

# floorplan targets on the legal placement, and on a copy that breaks them, which must fail
check-floorplan-top: $(TOP_BUILD)/3_place.odb
	$(TOP_FLOORPLAN_CHECK) top $< flow/top/settings.tcl

$(TOP_BUILD)/bad_floorplan.odb: $(TOP_BUILD)/3_place.odb flow/top/bad_floorplan.tcl
	$(call top_run,3_bad_floorplan,BAD_SOURCE=$< BAD_TARGET=$@ $(TOP_OPENROAD) flow/top/bad_floorplan.tcl)

check-floorplan-top-bad: $(TOP_BUILD)/bad_floorplan.odb
	$(TOP_FLOORPLAN_CHECK) top $< flow/top/settings.tcl

# a spine too thin for the VDD bumps must fail the split check
top-bumps-bad:
	@mkdir -p $(TOP_BUILD)
	python3 flow/top/bumps.py tests/cases/bad_bumps/floorplan.json $(TOP_BUILD)/bad_bumps.csv

clean-top:
	rm -rf $(TOP_BUILD)
