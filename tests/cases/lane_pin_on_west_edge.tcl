# Lane with a north pin moved to the west edge

# The floorplan check must fail on this copy of the placed lane and name the
# pin; everything else in it is as placed.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF)

# Move verdict_valid to the middle of the west edge on M4
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
place_pin -pin_name verdict_valid -layer M4 -pin_size {0.192 0.024} -force_to_die_boundary \
  -location [list 0 [expr {[$die dy] / 2.0 / $dbu}]]
write_def $::env(BAD_DEF)
puts "case: wrote $::env(BAD_DEF) with verdict_valid on the west edge"
