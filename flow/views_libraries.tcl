# Reads the kit's cells, the RAMs and the hardened blocks' timing views at
# each corner, for sessions that don't load the layout flow.
proc read_view_libraries {corners views} {
  global platform rams blocks
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT RVT SLVT} {
      foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                        OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                        SEQ_${vt}_${process}_nldm_220123.lib] {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
      }
    }
    foreach ram $rams {
      read_liberty -corner $corner $platform/lib/NLDM/$ram.lib
    }
    foreach block $blocks {
      read_liberty -corner $corner $views/$block/${block}_$corner.lib
    }
  }
}
