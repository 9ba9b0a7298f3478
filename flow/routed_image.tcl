# Picture of a routed level: signal wires by layer, macros and the die
read_db $::env(IN_DB)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Supply nets and fill hide the signal wires at this scale
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 1600 $::env(IMAGE)
exit
