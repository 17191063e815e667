# =============================================================================
# platform.tcl    ASAP7 library, LEF and macro file lists
# =============================================================================
# Plain Tcl, so that synthesis and the layout scripts read the same lists.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set threshold_flavours {L R SL}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set macro_masters {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}

# -----------------------------------------------------------------------------
# Cells kept out of synthesis and repair
# -----------------------------------------------------------------------------
# Flops without a scan twin (DFFHQx4, DFFLQx4) and latches are barred, so
# that every register can become SDFH or SDFL after the floorplan. Scan flops
# come from that swap alone, and ICGx1 is the only clock gate. DFFASRHQNx1
# stays usable: it is the only flop with an asynchronous clear, and only the
# reset synchronisers, which stay out of the chains, use it. The last two
# patterns are the platform's own bar on the thinnest cells.
set dont_use_cells {
  DFFHQx4_ASAP7_75t_*  DFFLQx4_ASAP7_75t_*
  DHLx*_ASAP7_75t_*    DLLx*_ASAP7_75t_*
  SDFH*_ASAP7_75t_*    SDFL*_ASAP7_75t_*
  ICGx2*_ASAP7_75t_*   ICGx3*_ASAP7_75t_*   ICGx4*_ASAP7_75t_*
  ICGx5*_ASAP7_75t_*   ICGx6*_ASAP7_75t_*   ICGx8*_ASAP7_75t_*
  *x1p*_ASAP7_75t_*    *xp*_ASAP7_75t_*
}

# -----------------------------------------------------------------------------
# Liberty by corner
# -----------------------------------------------------------------------------
# Standard cells for one corner, every flavour; the macros' typical views
# serve at every corner.
proc corner_libraries {corner} {
  global lib_dir threshold_flavours macro_masters
  set files {}
  foreach flavour $threshold_flavours {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$date.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $threshold_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_lefs [lmap master $macro_masters { string cat $lef_dir/$master.lef }]
