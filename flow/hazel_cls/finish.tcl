# Hazel-CLS final views

source flow/hazel_cls/setup.tcl
source flow/lib.tcl
set ::clock_tree_built 1
load_stage 6_eco

# Write the final database and hand-off views
extract_for_timing final
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog $pnr_dir/final.v
write_sdc $pnr_dir/final.sdc
report_stage final

# Merge the GDS and draw the layout
set ::env(MERGE_DEF) [file normalize $pnr_dir/final.def]
set ::env(MERGE_GDS) [file normalize $pnr_dir/final.gds]
set ::env(PLATFORM) [file normalize $platform]
set ::env(RELEASE) [file normalize $release]
exec [setting PYTHON_EXE python3] flow/merge_gds.py >@ stdout 2>@ stderr

file mkdir $pnr_dir/pictures
set ::env(PICTURE_DEF) $::env(MERGE_DEF)
set ::env(PICTURE_PREFIX) [file normalize $pnr_dir/pictures/final]
set ::env(QT_QPA_PLATFORM) offscreen
exec openroad -exit -no_init flow/picture.tcl >@ stdout 2>@ stderr
