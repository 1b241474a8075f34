# ----------------------------------------------------------------
# stage.tcl
# Opening and saving of a layout stage
# ----------------------------------------------------------------

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set sdc_file  constraints/$level.sdc

source flow/platform.tcl
source flow/tracks.tcl
source flow/$level.tcl

set_thread_count $::env(THREADS)

# Reads the database of the stage before, and the constraints.
proc open_stage {previous} {
  read_db $::build_dir/$previous.odb
  read_sdc $::sdc_file
}

# Writes the database and a DEF of the stage.
proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}
