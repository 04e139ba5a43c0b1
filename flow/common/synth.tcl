# Synthesis, flat, slow corner

yosys -import

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set period $::env(CLOCK_PERIOD_PS)
set vts $::env(ASAP7_VTS)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out/lib

# unpack the slow-corner Liberty of each Vt
# ABC cannot read gzip, so a run-time copy is unpacked under the build folder.
set libs {}
foreach vt $vts {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set found [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} { error "expected one $group $vt SS library, found: $found" }
    set source [lindex $found 0]
    set target $out/lib/[file rootname [file tail $source]]
    if {[file extension $source] eq ".gz"} {
      exec gzip -dc $source > $target
    } else {
      set target $out/lib/[file tail $source]
      file copy -force $source $target
    }
    lappend libs $target
  }
}
set flop_lib [lsearch -inline $libs *SEQ_[lindex $vts 0]_*]
set extra_libs [expr {[info exists ::env(SYNTH_EXTRA_LIBS)] ? $::env(SYNTH_EXTRA_LIBS) : {}}]

set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) { lappend dont_use_args -dont_use $cell }
set lib_args {}
foreach lib [concat $libs $extra_libs] { lappend lib_args -liberty $lib }

# read cells as black boxes, then the RTL
puts "synth: reading $top"
foreach lib [concat $libs $extra_libs] { read_liberty -overwrite -setattr liberty_cell -lib $lib }
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$::env(DESIGN_FILES)
hierarchy -check -top $top
setattr -unset init

# generic synthesis, flattened, no ABC and no adder cells
puts "synth: generic synthesis"
synth -flatten -top $top -noabc -run :fine
synth -top $top -noabc -run fine:check
chformal -remove
delete t:\$print
opt -purge

# keep register names for equivalence
splitnets
yosys rename -wire t:*DFF*

# map flops to the first Vt
puts "synth: mapping flops to [file tail $flop_lib]"
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero

# map logic for delay at the clock period
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_[string map {SLVT SL LVT L RVT R} [lindex $vts 0]]"
puts $constr "set_load 3.898"
close $constr
puts "synth: mapping logic at $period ps"
abc -D $period -constr $out/abc.constr {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge

# tie constants, one cell per use so that tied ports can be freed later
set tag [string map {SLVT SL LVT L RVT R} [lindex $vts 0]]
hilomap -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y

# check and report
tee -o $out/1_synth_check.rpt check -mapped
tee -o $out/1_synth_stat.rpt stat {*}$lib_args
check -assert -mapped
puts "synth: writing $out/1_synth.v"
write_verilog -noexpr -nohex -nodec -noattr $out/1_synth.v
