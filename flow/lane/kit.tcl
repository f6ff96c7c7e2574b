set_thread_count $::env(LANE_THREADS)
foreach lib $::env(LANE_SLOW_LIBS) {
  read_liberty $lib
}
