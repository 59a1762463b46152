gui::show "source [file dirname [info script]]/layout_image.tcl" false
