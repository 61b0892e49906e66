# Pictures of a routed block for the documents, small enough to keep in the repository
set out $::env(OUT_DIR)
set width 640

# Layout without the grid, or the global route's congestion over the placed cells
set picture $::env(PICTURE)
if {$picture eq "layout"} {
  read_db $out/6_final.odb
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
