read_db $::env(PICTURE_ODB)

# The view needs the window open, so it runs inside gui::show
gui::show "source [file dirname [info script]]/layout_picture_view.tcl" false
exit
