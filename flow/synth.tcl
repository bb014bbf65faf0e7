# Synthesis of bfw
yosys -import

set out $::env(RUN_DIR)

# Read kit views
foreach lib $::env(SLOW_LIBS) {
    read_liberty -lib $lib
}

# Read RTL, with the package's lane count replaced in a copy for a size study
set sources {}
foreach source $::env(SOURCES) {
    if {$::env(LANES) ne "" && [file tail $source] eq "bfw_pkg.sv"} {
        set file [open $source]
        set text [read $file]
        close $file
        if {![regsub {parameter int LANES = \d+;} $text "parameter int LANES = $::env(LANES);" text]} {
            error "synth: no LANES parameter in $source"
        }
        set source $out/bfw_pkg.sv
        set file [open $source w]
        puts -nonewline $file $text
        close $file
    }
    lappend sources $source
}
read_slang --top $::env(TOP) {*}$sources
hierarchy -check -top $::env(TOP)

# Elaborate and optimize, without the RTL's assertions. SYNTH_BOOTH=1 maps multipliers to radix-4
# Booth-encoded partial products, a trial that no release takes (runs/r2_booth).
set booth {}
if {[info exists ::env(SYNTH_BOOTH)] && $::env(SYNTH_BOOTH) eq "1"} {
    set booth -booth
}
synth -flatten -top $::env(TOP) {*}$booth -run :fine
chformal -remove
delete {t:$print}
# Map carry chains to parallel prefix adders, since ripple carries miss the period at the slow corner.
# The generic ABC pass of synth is skipped because it folded those adders back into ripple chains.
synth -top $::env(TOP) -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Keep register names for the proofs
splitnets
yosys rename -wire t:*DFF*

# Map registers and logic
set liberty [lindex $::env(SLOW_LIBS) 0]
set dont_use {}
foreach cell $::env(DONT_USE) {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $liberty {*}$dont_use
opt
abc -script $::env(ABC_SCRIPT) -liberty $liberty {*}$dont_use -D [expr {int($::env(CLOCK_PERIOD_PS))}]
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Check and write
tee -o $out/1_synth.check check
check -assert -mapped
tee -o $out/1_synth.stat stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# Count cells without buffers and ties
set counted [tee -q -s result.string select -list t:sg13g2_* t:sg13g2_buf_* %d t:sg13g2_tie* %d]
set cells [llength [split [string trim $counted] "\n"]]
puts "cells $cells"
set file [open $out/1_synth.cells w]
puts $file $cells
close $file
