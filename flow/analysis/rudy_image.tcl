# analysis, not a stage: a small PNG of a database's estimated routing demand (the layout viewer's
# RUDY heat map) with the wires hidden. run headless (QT_QPA_PLATFORM=offscreen), with the database
# in IMAGE_DB, the picture in IMAGE_PNG and the scale in IMAGE_UM_PER_PIXEL.
foreach name {IMAGE_DB IMAGE_PNG IMAGE_UM_PER_PIXEL} {
  if {![info exists ::env($name)]} {
    error "rudy_image: $name is not set"
  }
}
file delete $::env(IMAGE_PNG)
read_db $::env(IMAGE_DB)
save_image -resolution $::env(IMAGE_UM_PER_PIXEL) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Names false} \
  -display_option [list {Heat Maps/Estimated Congestion (RUDY)} true] $::env(IMAGE_PNG)
if {![file exists $::env(IMAGE_PNG)]} {
  error "rudy_image: no image written to $::env(IMAGE_PNG)"
}
