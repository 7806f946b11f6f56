set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM

# cells and macros
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_masters {fakeram_256x128 fakeram_256x64}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tie_masters {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
set scan_buffer_master BUFx4_ASAP7_75t_L
set port_buffer_cell BUFx2_ASAP7_75t_L

# timing libraries by corner, as synthesis reads them
set corner_libraries(slow) {}
set corner_libraries(typical) {}
set corner_libraries(fast) {}
foreach vt {LVT SLVT} {
  foreach {corner tag} {slow SS typical TT fast FF} {
    lappend corner_libraries($corner) \
      $library_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
      $library_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $library_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  }
}

# The SRAMs have a typical view only, so every corner reads it and the SDC
# derates it by 10%.
foreach corner {slow typical fast} {
  foreach master $sram_masters {
    lappend corner_libraries($corner) $library_dir/$master.lib
  }
}

# The weak cells and the cells without a scan twin are barred, as in
# synthesis. SDF and ICG cells are placed only by the scan and clock steps.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* ICG*}

# scan twins
set scan_twins {
  DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L  SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L  SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# The first stage of a synchronizer has an asynchronous reset and no scan
# twin, so it never joins a chain.
set unscanned_masters {DFFASRHQNx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_SL}
