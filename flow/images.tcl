# picture of the layout, drawn by the open tools from the DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$::env(SRAM_MACRO).lef
read_def $::env(IMAGE_DEF)

set pixels [expr { [info exists ::env(IMAGE_PIXELS)] ? $::env(IMAGE_PIXELS) : 1200 }]
set resolution [expr { [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]] / double($pixels) }]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution $resolution $::env(REPORTS_DIR)/$::env(IMAGE_NAME).png
