# Endpoint count and slack sum of a timing side, by which constraints written out and read back are compared

proc timing_digest {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 {*}$args]
  set sum 0.0
  foreach path $paths {
    set sum [expr {$sum + [get_property $path slack]}]
  }
  return [list [llength $paths] [format %.4f $sum]]
}
