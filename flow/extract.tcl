# Parasitics of the final layout at one corner, by the kit's extraction rules

source [file join [file dirname [info script]] corner.tcl]

set corner $::env(CORNER)
open_corner final $corner

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file [extraction_rules $corner]
write_spef [corner_spef $corner]
