# Router's checker in one box of a routed database, as the probe of the
# corner-spacing markers in runs/top-13.rst ran it:
#   DB=<6_final.odb> OUT=<report> BOX="x0 y0 x1 y1" openroad -no_init -exit runs/corner_probe.tcl
# The box is in um. The report lists the markers as drt::check_drc writes them.
read_db $::env(DB)
set block [ord::get_db_block]
set u [$block getDbUnitsPerMicron]
set box [lmap v $::env(BOX) { expr {round($v * $u)} }]
drt::check_drc -box $box -output_file $::env(OUT) -marker_name probe
puts "MARKERS [[$block findMarkerCategory probe] getMarkerCount]"
