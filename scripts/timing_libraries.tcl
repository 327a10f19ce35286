# ============================================================================
# timing_libraries.tcl : cell and memory Liberty of one corner
# ============================================================================

# The releases are those that the layout flow reads.
set timing_releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set memories {fakeregfile_32x46 fakeram_256x128 fakeram_256x64}

proc read_timing_libraries {platform corner} {
  set lib_dir $platform/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach {family release} $::timing_releases {
      foreach lib [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${release}.lib*] {
        read_liberty $lib
      }
    }
  }
  foreach memory $::memories {
    read_liberty $lib_dir/$memory.lib
  }
}

# The top's constraints see the memories only inside the partitions, so the
# 10 % derate of their typical-only views is applied here, as the partition
# applies it.
proc derate_memories {} {
  set memory_cells [get_lib_cells [lmap memory $::memories {string cat */ $memory}]]
  set_timing_derate -early 0.90 -cell_delay $memory_cells
  set_timing_derate -late  1.10 -cell_delay $memory_cells
}
