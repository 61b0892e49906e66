# Pictures of a routed block for the documents, small enough to keep in the repository
set out $::env(OUT_DIR)
set width 640

# Layout without the grid, or the global route's congestion over the placed cells
# PICTURE_DB names another database for the layout, such as 5_route for a level that has not reached its final stage.
set picture $::env(PICTURE)
set database [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "6_final"}]
if {$picture eq "layout"} {
  read_db $out/$database.odb
  set options {{Nets/Power false} {Nets/Ground false}}
} else {
  read_db $out/5_grt.odb
  set options {{Nets/Power false} {Nets/Ground false} {Nets/Signal false} {Nets/Clock false} {{Heat Maps/Routing Congestion} true}}
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
set die [[ord::get_db_block] getDieArea]
save_image -resolution [expr {[ord::dbu_to_microns [$die dx]] / $width}] {*}$arguments $out/$picture.png
