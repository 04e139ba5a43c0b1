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
# keep the named modules whole until mapping is done
# Flat synthesis merges equal registers: the two arm register stages of the top, fed from the same buses, became one
# set that drove all eight tiles across both arms. The reader then keeps the hierarchy, with one module for each
# instance, named module$path. The named modules stay whole until after ABC, when their flops are kit cells that
# opt_merge leaves alone, and everything is flattened before the netlist is written.
set keep_modules [expr {[info exists ::env(SYNTH_KEEP_MODULES)] ? $::env(SYNTH_KEEP_MODULES) : {}}]
set slang_args [expr {[llength $keep_modules] ? {--keep-hierarchy} : {}}]
read_slang -D SYNTHESIS --ignore-assertions {*}$slang_args --top $top {*}$::env(DESIGN_FILES)
hierarchy -check -top $top
setattr -unset init
foreach module $keep_modules {
  # stops synthesis if the design holds no copy of that module
  select -assert-any "$module\$*"
  setattr -mod -set keep_hierarchy 1 "$module\$*"
  puts "synth: copies of $module kept whole until mapping"
}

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

if {[llength $keep_modules]} {
  setattr -mod -unset keep_hierarchy
  flatten
  opt_clean -purge
  hierarchy -top $top
}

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
