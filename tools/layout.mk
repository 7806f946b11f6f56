LAYOUT_THREADS ?= 4

# run_layout LEVEL,STAGE: one stage script of flow/stages in the router
run_layout = LEVEL=$(1) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit flow/stages/$(2).tcl \
  > build/$(1)/$(2).log 2>&1 || { tail -30 build/$(1)/$(2).log; exit 1; }

# run_picture DEF,PNG,LOG: a picture of a layout, drawn by OpenROAD at 700
# pixels and cut to 16 colours to stay small
run_picture = PICTURE_DEF=$(1) PICTURE_FILE=$(dir $(3))picture_full.png PICTURE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
  openroad -no_splash -exit flow/stages/picture.tcl > $(3) 2>&1 || { tail -30 $(3); exit 1; }; \
  convert $(dir $(3))picture_full.png -colors 16 $(2)

# run_floorplan_check LEVEL,DEF,LOG: the floorplan and scan target check, in OpenROAD
run_floorplan_check = LEVEL=$(1) CHECK_DEF=$(2) \
  openroad -no_splash -exit scripts/check_floorplan.tcl > $(3) 2>&1
