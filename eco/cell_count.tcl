yosys -import

set top $::env(COUNT_TOP)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sequential $library_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
set combinational {}
foreach group {AO_RVT_TT_nldm_211120 INVBUF_RVT_TT_nldm_220122 OA_RVT_TT_nldm_211120 SIMPLE_RVT_TT_nldm_211120} {
  lappend combinational $library_dir/asap7sc7p5t_$group.lib.gz
}

# macros, clock gates and the hardened slice stay black boxes
read_liberty -lib $sequential
read_liberty -lib $library_dir/fakeram7_64x256.lib
read_liberty -lib $library_dir/fakeregfile_64x64.lib
set blackboxes {}
foreach module [concat fakeram7_64x256 fakeregfile_64x64 $::env(COUNT_BLACKBOXES)] {
  lappend blackboxes --blackboxed-module $module
}

read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top {*}$blackboxes {*}$::env(COUNT_FILES)
setattr -unset init
hierarchy -check -top $top

# hierarchical, so that each module's count can be set beside the base design's
# The generic gates come before ABC, which restructures a whole module for a small change.
synth -top $top -noabc
tee -q -o $::env(COUNT_GENERIC) stat -json

dfflibmap -liberty $sequential
set abc_libraries {}
foreach library $combinational {
  lappend abc_libraries -liberty $library
}
abc {*}$abc_libraries
opt_clean -purge

tee -q -o $::env(COUNT_MAPPED) stat -json
