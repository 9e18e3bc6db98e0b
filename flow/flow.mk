flow_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
flow_root := $(abspath $(flow_dir)/..)
flow_build := $(flow_root)/build/flow
flow_threads := 8
PLATFORM_DIR_ASAP7 := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3

rtl_files := $(addprefix $(flow_root)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(flow_root)/design.json 2>/dev/null))

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no scan twin.
synth_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
orfs_work := $(flow_build)/orfs
orfs_results := $(orfs_work)/results/asap7/demosaic/base
orfs_make := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(flow_dir)/config.mk WORK_HOME=$(orfs_work) NUM_CORES=$(flow_threads) \
	DONT_USE_CELLS='$(synth_dont_use)'
openroad_run = cd $(flow_root) && openroad -no_init -no_splash -exit -threads $(flow_threads) \
	-log $(flow_build)/logs/$(1).log $(flow_dir)/$(1).tcl

stage_scripts := $(flow_dir)/stage.tcl $(flow_dir)/settings.tcl $(flow_dir)/layer_rc.tcl $(flow_dir)/demosaic.sdc

# Each stage reruns when the content of its inputs changes: its .inputs file holds their checksums and
# settings, and is rewritten only when they differ. The scratch copy is named after the shell's process,
# because two makes on one build folder otherwise write into the same copy and start synthesis again.
define stage_inputs
$(flow_build)/$(1).inputs: $(2) flow-force
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@scratch=$$@.new.$$$$$$$$; \
	sha256sum $(2) > $$$$scratch && echo '$(3)' >> $$$$scratch || { rm -f $$$$scratch; exit 1; }; \
	if cmp -s $$$$scratch $$@; then rm $$$$scratch; else mv $$$$scratch $$@; fi
endef

# Synthesis reads only the RTL list of design.json, in its order, so the bench's entries leave it alone.
$(eval $(call stage_inputs,synth,$(rtl_files) $(flow_dir)/config.mk $(flow_dir)/synth_canonicalize.tcl $(flow_dir)/demosaic.sdc,$(synth_dont_use)))
$(eval $(call stage_inputs,floorplan,$(flow_build)/synth.odb $(flow_dir)/floorplan.tcl $(stage_scripts)))
$(eval $(call stage_inputs,pdn,$(flow_build)/floorplan.odb $(flow_dir)/pdn.tcl $(stage_scripts)))
$(eval $(call stage_inputs,scan,$(flow_build)/pdn.odb $(flow_dir)/scan.tcl $(stage_scripts)))
$(eval $(call stage_inputs,place,$(flow_build)/scan.odb $(flow_dir)/place.tcl $(stage_scripts)))
$(eval $(call stage_inputs,cts,$(flow_build)/place.odb $(flow_dir)/cts.tcl $(stage_scripts)))
$(eval $(call stage_inputs,groute,$(flow_build)/cts.odb $(flow_dir)/groute.tcl $(stage_scripts)))
$(eval $(call stage_inputs,route,$(flow_build)/groute.odb $(flow_dir)/route.tcl $(stage_scripts)))
$(eval $(call stage_inputs,eco,$(flow_build)/route.odb $(flow_dir)/eco.tcl $(stage_scripts)))
$(eval $(call stage_inputs,vt_swap,$(flow_build)/eco.odb $(flow_dir)/vt_swap.tcl $(stage_scripts)))
$(eval $(call stage_inputs,final,$(flow_build)/vt_swap.odb $(flow_dir)/final.tcl $(stage_scripts)))

# synthesis in ORFS, from a clean start each time
$(flow_build)/synth.odb: $(flow_build)/synth.inputs
	@test -n "$(rtl_files)" || { echo "design.json lists no RTL files"; exit 1; }
	$(orfs_make) clean_synth
	$(orfs_make) synth > $(flow_build)/logs/synth.log 2>&1 || { tail -20 $(flow_build)/logs/synth.log; exit 1; }
	sed 's#$(flow_root)/##g' $(orfs_results)/1_2_yosys.v > $(flow_build)/synth.v
	cp $(orfs_work)/reports/asap7/demosaic/base/synth_stat.txt $(flow_build)/reports/synth_stat.txt
	cp $(orfs_results)/1_synth.odb $@

$(flow_build)/floorplan.odb: $(flow_build)/floorplan.inputs
	$(call openroad_run,floorplan)

$(flow_build)/pdn.odb: $(flow_build)/pdn.inputs
	$(call openroad_run,pdn)

$(flow_build)/scan.odb: $(flow_build)/scan.inputs
	$(call openroad_run,scan)

$(flow_build)/place.odb: $(flow_build)/place.inputs
	$(call openroad_run,place)

$(flow_build)/cts.odb: $(flow_build)/cts.inputs
	$(call openroad_run,cts)

$(flow_build)/groute.odb: $(flow_build)/groute.inputs
	$(call openroad_run,groute)

$(flow_build)/route.odb: $(flow_build)/route.inputs
	$(call openroad_run,route)

$(flow_build)/eco.odb: $(flow_build)/eco.inputs
	$(call openroad_run,eco)

$(flow_build)/vt_swap.odb: $(flow_build)/vt_swap.inputs
	$(call openroad_run,vt_swap)

$(flow_build)/final.odb: $(flow_build)/final.inputs
	$(call openroad_run,final)

# GDS: the platform's KLayout technology, with LEF paths counted from the DEF's folder, and the cells' GDS.
# The fakeram macros have an abstract only, so their cells stay empty.
gds_lefs := $(PLATFORM_DIR_ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR_ASAP7)/lef/fakeram_256x64.lef $(PLATFORM_DIR_ASAP7)/lef/fakeram_256x128.lef
gds_cells := $(foreach vt,L R SL,$(PLATFORM_DIR_ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(flow_build)/final.gds: $(flow_build)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR_ASAP7)/KLayout/asap7.lyt \
		--output $(flow_build)/klayout.lyt --lef-files $(gds_lefs) --reference-dir $(flow_build)
	cd $(flow_build) && GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=demosaic \
		-rd in_def=$(flow_build)/final.def -rd in_files="$(gds_cells)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(flow_build)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
		> $(flow_build)/logs/gds.log 2>&1 || { tail -20 $(flow_build)/logs/gds.log; exit 1; }
	@! grep -i "warning.*via\|error" $(flow_build)/logs/gds.log || { echo "GDS streaming reported the lines above"; exit 1; }

# hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF and SDC
views_dir := $(flow_root)/build/views
view_corners := slow typical fast

$(views_dir)/demosaic_%.lib: $(flow_build)/final.odb $(flow_dir)/views.tcl
	@mkdir -p $(@D)
	cd $(flow_root) && VIEW_CORNER=$* openroad -no_init -no_splash -exit -threads $(flow_threads) \
		-log $(flow_build)/logs/views_$*.log $(flow_dir)/views.tcl

views: $(flow_build)/final.gds $(foreach corner,$(view_corners),$(views_dir)/demosaic_$(corner).lib)
	cp $(flow_build)/final.gds $(views_dir)/demosaic.gds
	cp $(flow_build)/final.v $(views_dir)/demosaic.v
	cp $(flow_build)/final.spef $(views_dir)/demosaic.spef

# layout picture of the routed design, with the upper signal layers
$(flow_build)/final.png: $(flow_build)/final.odb $(flow_dir)/picture.py
	cd $(flow_root) && QT_QPA_PLATFORM=offscreen klayout -z -rd def_file=$(flow_build)/final.def -rd png_file=$@ \
		-rd wires="M6 M7" -r $(flow_dir)/picture.py

# layout picture of the placed design
$(flow_build)/place.png: $(flow_build)/place.odb $(flow_dir)/picture.py
	cd $(flow_root) && QT_QPA_PLATFORM=offscreen klayout -z -rd def_file=$(flow_build)/place.def -rd png_file=$@ \
		-r $(flow_dir)/picture.py

.PHONY: synth floorplan place cts groute route eco vt-swap final gds views floorplan-check flow-force
synth: $(flow_build)/synth.odb
floorplan: $(flow_build)/pdn.odb
place: $(flow_build)/place.odb $(flow_build)/place.png
cts: $(flow_build)/cts.odb
groute: $(flow_build)/groute.odb
route: $(flow_build)/route.odb
eco: $(flow_build)/eco.odb
vt-swap: $(flow_build)/vt_swap.odb
final: $(flow_build)/final.odb $(flow_build)/final.png
gds: $(flow_build)/final.gds

floorplan-check: $(flow_build)/place.odb
	cd $(flow_root) && openroad -no_init -no_splash -exit $(flow_dir)/check_floorplan.tcl
