# Mission mode of kainji_eq for its timing models: func.sdc without the input driver

# write_timing_model would add the BUFx4 driver's delay into every arc of the model, and the top
# adds its own driver again. We read func.sdc with that one command taken out, so every budget
# stays in one file.
set func_sdc [file join [file dirname [info script]] func.sdc]
set source [open $func_sdc]
set text [read $source]
close $source
if {[regsub -all -line {^set_driving_cell .*$} $text "" text] != 1} {
  error "$func_sdc should hold exactly one set_driving_cell line"
}
eval $text
