# ------------------------------------------------------------------------------
# extract.tcl : routed parasitics, one file a timing corner
# ------------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
read_def $::env(EXTRACT_DEF)

extraction_setup
extract_parasitics -ext_model_file $extraction_rules
set nominal $::env(EXTRACT_PREFIX)_nominal.spef
write_spef $nominal

# Each corner's file is the nominal extraction with its capacitance scaled
# through the unit in the header, as sign-off writes them.
set stream [open $nominal]
set text [read $stream]
close $stream
foreach {corner scale} $corner_capacitance_scale {
    set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    if {$scaled eq $text && $scale != 1.0} {
        error "extract: no capacitance unit in $nominal"
    }
    set stream [open $::env(EXTRACT_PREFIX)_$corner.spef w]
    puts -nonewline $stream $scaled
    close $stream
    puts "extract: $::env(EXTRACT_PREFIX)_$corner.spef, capacitance x $scale"
}
