# LIBRARIES BY CORNER
# Each entry of $corners pairs a corner name with the kit's file tag (SS, TT
# or FF). A single entry reads the files with no corner defined. The files
# are those of the platform's lists: the kit also holds a later SIMPLE
# library at FF, which would override the delays of the flow's.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set memories {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}

if {[llength $corners] > 1} {
    define_corners {*}[dict keys $corners]
}
dict for {corner tag} $corners {
    set files {}
    foreach vt {L R SL} {
        foreach kind {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
            lassign [split $kind _] group version
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$version
        }
    }
    foreach macro $memories {
        lappend files $lib_dir/$macro.lib
    }
    foreach file $files {
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $file
        } else {
            read_liberty $file
        }
    }
}
