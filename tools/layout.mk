LAYOUT_THREADS ?= 6

# run_layout LEVEL,STAGE: one stage script of flow/stages in the router
run_layout = LEVEL=$(1) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit flow/stages/$(2).tcl \
  > build/$(1)/$(2).log 2>&1 || { tail -30 build/$(1)/$(2).log; exit 1; }

# run_views LEVEL,CORNER: a partition's abstract and timing view at one corner
run_views = LEVEL=$(1) CORNER=$(2) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit flow/stages/6_views.tcl \
  > build/$(1)/6_views_$(2).log 2>&1 || { tail -30 build/$(1)/6_views_$(2).log; exit 1; }

# run_extraction LEVEL: the parasitics of the final DEF, extracted by OpenROAD
run_extraction = LEVEL=$(1) openroad -no_splash -exit flow/stages/6_extract.tcl \
  > build/$(1)/6_extract.log 2>&1 || { tail -30 build/$(1)/6_extract.log; exit 1; }

# run_report_case LEVEL,FOLDER: the last report on the layout and parasitics
# in FOLDER
run_report_case = LEVEL=$(1) BUILD_DIR=$(2) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit flow/stages/6_report.tcl \
  > $(2)/6_report.log 2>&1

# run_gds LEVEL: the final GDS, merged by KLayout from the final DEF and the
# cells' own GDS
run_gds = LEVEL=$(1) tclsh flow/stages/6_gds.tcl > build/$(1)/6_gds.log 2>&1 || { tail -30 build/$(1)/6_gds.log; exit 1; }

# run_picture DEF,PNG,LOG: a picture of a layout, drawn by OpenROAD at 1400
# pixels, halved and cut to 16 colours to stay small
run_picture = PICTURE_DEF=$(1) PICTURE_FILE=$(dir $(3))picture_full.png PICTURE_WIDTH=1400 QT_QPA_PLATFORM=offscreen \
  openroad -no_splash -exit flow/stages/picture.tcl > $(3) 2>&1 || { tail -30 $(3); exit 1; }; \
  convert $(dir $(3))picture_full.png -resize 50% -colors 16 $(2)

# run_floorplan_check LEVEL,DEF,LOG: the floorplan and scan target check, in OpenROAD
run_floorplan_check = LEVEL=$(1) CHECK_DEF=$(2) \
  openroad -no_splash -exit scripts/check_floorplan.tcl > $(3) 2>&1

# run_case SCRIPT,IN,OUT,LOG: a test case that edits a layout, in OpenROAD
run_case = CASE_IN=$(2) CASE_OUT=$(3) openroad -no_splash -exit $(1) > $(4) 2>&1 || { tail -30 $(4); exit 1; }

# run_eco LEVEL,SCRIPT: a metal-only change, a script of the level's patch
# folder, in the router
run_eco = LEVEL=$(1) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit $(2) \
  > build/$(1)/6_eco.log 2>&1 || { tail -30 build/$(1)/6_eco.log; exit 1; }
