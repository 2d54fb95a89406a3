# PINS FROM THE PLAN
# Pins stand on the die edge, 0.3 um deep, on the layer that runs across it.
foreach pin $::hqr_pins {
  lassign $pin name edge layer x y
  if {$edge in {north south}} {
    set size {0.024 0.3}
  } else {
    set size {0.3 0.024}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}
