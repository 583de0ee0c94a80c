# Picture of a stage's layout, from its DEF

source flow/asap7.tcl
set def $::env(DEF)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_def $def

# Rails and blockages would hide the cells, so only the straps of M5 and M6 stay.
save_image -resolution 0.06 \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/V1 false} \
  -display_option {Layers/V2 false} \
  -display_option {Layers/V3 false} \
  -display_option {Layers/V4 false} \
  -display_option {Blockages/Routing false} \
  -display_option {Instances/Physical/* false} \
  [file rootname $def].png
