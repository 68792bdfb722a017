# ----------------------------------------------------------------------------
# image.tcl : layout picture of a stage's DEF
# ----------------------------------------------------------------------------

source flow/$::env(BLOCK)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(DEF)

# The first picture of a session comes out empty until the view is fitted
gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Cells are too small to see at this scale, so their density is shown
gui::set_heatmap Placement ShowNumbers 0
gui::set_heatmap Placement GridX 5
gui::set_heatmap Placement GridY 5
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement rebuild

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1400}]
save_image -area $area -width $width $::env(IMAGE)
