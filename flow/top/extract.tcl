# ----------------------------------------------------------------------------
# extract.tcl  routed parasitics of the top, as sign-off extracts them
# ----------------------------------------------------------------------------

foreach name {EXTRACT_LEFS EXTRACT_DEF EXTRACT_RC EXTRACT_RULES EXTRACT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "extract: environment variable $name is not set"
  }
}

foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# Cut resistances from the kit's RC settings, which give them in kohm
set tech [ord::get_db_tech]
set source [open $::env(EXTRACT_RC)]
set cuts 0
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} continue
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} { error "extract: no layer $name" }
  $layer setResistance [expr {$value * 1000.0}]
  incr cuts
}
close $source
if {$cuts == 0} { error "extract: no cut resistance in $::env(EXTRACT_RC)" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
