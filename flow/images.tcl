# ============================================================================
# images.tcl : picture of one saved stage
# ============================================================================

set def $env(IMAGE_DEF)

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
read_def $def

save_image -width 2000 [file rootname $def].png
puts "images: [file rootname $def].png"
