set arguments $::env(PICTURE_ARGS)
if {[llength $arguments] != 2} {
  puts stderr "usage: PICTURE_ARGS='<design.odb> <dump.txt>' openroad -exit [file tail [info script]]"
  exit 1
}
lassign $arguments database dump
if {![file isfile $database]} {
  puts stderr "picture: $database not found"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts stderr "picture: $database holds no block"
  exit 1
}
