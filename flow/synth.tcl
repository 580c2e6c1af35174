# ============================================================================
# synth.tcl
# Yosys synthesis of irp to ASAP7 cells
# ============================================================================

yosys -import

set build    $::env(IRP_BUILD)
set reports  $build/reports
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir   $platform/lib/NLDM
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Gates and flops are mapped to LVT alone. Given all three flavours, ABC took
# the slowest of equal area off the critical paths (70% RVT, 11% SLVT). SLVT
# is left to the Vt swap of timing repair, which keeps it to critical paths.
set vt_list $::env(IRP_VT)
set map_vt  [lindex $vt_list 0]
set liberty [list \
    $libdir/asap7sc7p5t_AO_${map_vt}_SS_nldm_211120.lib.gz \
    $libdir/asap7sc7p5t_INVBUF_${map_vt}_SS_nldm_220122.lib.gz \
    $libdir/asap7sc7p5t_OA_${map_vt}_SS_nldm_211120.lib.gz \
    $libdir/asap7sc7p5t_SIMPLE_${map_vt}_SS_nldm_211120.lib.gz \
    $libdir/asap7sc7p5t_SEQ_${map_vt}_SS_nldm_220123.lib]
set flop_liberty $libdir/asap7sc7p5t_SEQ_${map_vt}_SS_nldm_220123.lib
set macro_liberty [list $libdir/fakeregfile_128x64.lib $libdir/fakeram_256x128.lib]

# Scan flops and clock gates come later or from the RTL wrapper. DFFHQx4 has
# no scan twin, and the fractional drives crowd the pin tracks.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $liberty {
    lappend liberty_args -liberty $lib
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$liberty {*}$macro_liberty

# ----------------------------------------------------------------------------
# Read and elaborate
# ----------------------------------------------------------------------------

# The ECC functions unroll past the front end's default limit of 4000 steps.
read_slang --keep-hierarchy --ignore-assertions --unroll-limit 100000 --top irp \
    -G N_INT=$::env(IRP_N_INT) {*}$::env(IRP_RTL)
hierarchy -check -top irp

# The tie-break stays a module of its own, so its equality and order nets
# survive for the metal-only respin.
set tie_modules [lsort [tee -q -s result.string select -list-mod irp_sel_tie*]]
set index 0
foreach module $tie_modules {
    set name [expr {$index == 0 ? "irp_sel_tie" : "irp_sel_tie_$index"}]
    yosys rename $module $name
    chtype -map $module $name
    setattr -mod -set keep_hierarchy 1 $name
    incr index
}
if {$index == 0} {
    error "no irp_sel_tie instance found in the elaborated design"
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# The kit's full adder map is left out and carries use a Kogge-Stone prefix
# tree. ABC runs once, after flop mapping. Ripple carries through the 32-bit
# counters took 500 ps at SS.
synth -top irp -flatten -noabc -run :fine
synth -top irp -flatten -noabc -extra-map +/choices/kogge-stone.v -run fine:
opt -purge

# Flops take the name of the register they hold, so timing reports and the
# scan stitcher can tell the units apart.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Each flop's source file names its unit in the timing reports, because a
# register that drives a module output takes the name of the top-level net.
set units {}
foreach cell [tee -q -s result.string select -list {irp/t:$_*DFF*}] {
    set name [string range $cell 4 end]
    set source [lindex [split [rtlil::get_attr -string irp $name src] |] 0]
    lappend units "$name\t[file rootname [file tail [lindex [split $source :] 0]]]"
}

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------

dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt

setundef -zero

# Three rounds of restructuring for depth, then sizing against the period
abc -D 1000 -script flow/abc_speed.script {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

set tie_vt [string map {LVT L RVT R SLVT SL} $map_vt]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie_vt H -locell TIELOx1_ASAP7_75t_$tie_vt L
insbuf -buf BUFx2_ASAP7_75t_$tie_vt A Y

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

tee -o $reports/synth_check.txt check -assert -mapped
set stat_args $liberty_args
foreach lib $macro_liberty {
    lappend stat_args -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

set file [open $build/1_synth_units.tsv w]
puts $file [join $units \n]
close $file
