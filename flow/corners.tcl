# Session settings for the stages after placement, with one Liberty set per corner
set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
set out $::env(OUT_DIR)
set_thread_count $::env(NUM_CORES)
source $platform/liberty_suppressions.tcl

# Standard cells in three Vts, and the macros' view for each corner.
# The platform holds two FF builds of the RVT SIMPLE library, so each group is named by its date.
define_corners {*}$corners
foreach corner $corners {
  set process [string toupper $corner]
  foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${date}.lib*]
    }
  }
  foreach lib $::env(MACRO_LIBS_$process) {
    read_liberty -corner $corner $lib
  }
}

# Functional constraints.
# Any warning while the SDC is read stops the stage. Once the tree is built (::clock_tree_built), the port
# budgets count from the registers' mean clock arrival, so the SDC is read again after clock_tree_synthesis.
proc read_constraints {sdc} {
  tee -variable messages [list read_sdc $sdc]
  if {[regexp {WARNING STA-\d+[^\n]*} $messages found]} {
    error "$sdc: $found"
  }
}

# Database with a built tree
proc load_design {database} {
  read_db $database
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
