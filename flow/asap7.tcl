# ASAP7 kit files and cell choices shared by both levels

set platform $::env(PLATFORM_DIR)

# The place-and-route tool's own commands stand behind procs of the flow.
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set sram_lef $platform/lef/fakeregfile_128x64.lef

# slow corner
set slow_libs {}
foreach vt {R L} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
}
lappend slow_libs $platform/lib/NLDM/fakeregfile_128x64.lib

# cells
# The platform's barred cells, and DFFHQx4, which has no scan twin.
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# spare cells
# One unit of spare gates covers a small control or datapath fix. The kit
# has no two-input multiplexer, so AO22 with an inverter stands in for one.
set spare_unit {
  INVx2 4 BUFx4f 2 NAND2x1 3 NOR2x1 3 NAND3x1 1 AND2x2 2 OR2x2 2
  AOI21x1 2 OAI21x1 2 AOI22x1 2 OAI22x1 2 AO22x1 2 XOR2x1 2 XNOR2x1 1
}
set spare_flop SDFHx1
set spare_tie TIELOx1
set spare_tie_loads 4
set spare_radius 15
