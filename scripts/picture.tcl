# Layout picture, 800 pixels wide: cell density, macros and supply straps

read_db $::env(PICTURE_DB)

# The view is drawn inside the GUI, which closes once the picture is written
set view {
    gui::fit
    gui::clear_highlights -1
    gui::clear_selections
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/Metal5" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement ShowLegend 0
    gui::set_heatmap Placement GridX 40
    gui::set_heatmap Placement GridY 40
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 800 $::env(PICTURE_PNG)
}
gui::show $view false
