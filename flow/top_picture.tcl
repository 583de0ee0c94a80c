# Pictures of the top: the layout, and the routing congestion once placed

source flow/asap7.tcl
source flow/quelea_agg.tcl
set results $::env(RESULTS)
set stage $::env(STAGE)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $results/$bank_cell.lef
read_def $results/$stage.def

# layout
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

# Rails and blockages would hide the cells, so only the straps of M5 to M7 stay.
save_image -resolution 0.25 \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/V1 false} \
  -display_option {Layers/V2 false} \
  -display_option {Layers/V3 false} \
  -display_option {Layers/V4 false} \
  -display_option {Layers/V5 false} \
  -display_option {Layers/V6 false} \
  -display_option {Blockages/Routing false} \
  -display_option {Misc/Regions true} \
  -display_option {Instances/Physical/* false} \
  $results/$stage.png

# congestion
# Only a placed stage gets a map. The placement stage's router keeps none that
# this session can read, so the map comes from a global route of its own on
# the same layers.
if {$stage eq "5_place"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -allow_congestion
  gui::set_heatmap Routing ShowLegend 1
  save_image -resolution 0.25 \
    -display_option {Layers/* false} \
    -display_option {Nets/* false} \
    -display_option {Instances/StdCells/* false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $results/${stage}_congestion.png
}
