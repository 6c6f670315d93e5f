# -----------------------------------------------------------------------------
# common.tcl              Design loading shared by the flow's stages
# -----------------------------------------------------------------------------

source flow/settings.tcl
set build $::env(FMUX_BUILD)

define_corners {*}$corners
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}

read_db $build/$stage_input
read_sdc constraints/fmux.sdc
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
