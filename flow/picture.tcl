# Picture of a stage's layout, from its DEF

source flow/asap7.tcl
set def $::env(DEF)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_def $def

# spare cells
# The image can't highlight cells outside the GUI, so the spares' outlines
# form a region of this session, which is drawn over the cells.
set spare_region [odb::dbRegion_create [ord::get_db_block] spare_cells]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    odb::dbBox_create $spare_region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Rails and blockages would hide the cells, so only the straps of M5 and M6 stay.
save_image -resolution 0.06 \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/V1 false} \
  -display_option {Layers/V2 false} \
  -display_option {Layers/V3 false} \
  -display_option {Layers/V4 false} \
  -display_option {Blockages/Routing false} \
  -display_option {Misc/Regions true} \
  -display_option {Instances/Physical/* false} \
  [file rootname $def].png
