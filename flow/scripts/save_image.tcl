# LAYOUT PICTURE
read_db $::env(IMAGE_ODB)
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr { $height / 1200.0 }] $::env(IMAGE_FILE)
