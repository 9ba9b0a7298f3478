# Top constraints once the clock tree is built
proc read_top_sdc {file} {
  set ::clock_tree_built 1
  read_sdc $file
}
