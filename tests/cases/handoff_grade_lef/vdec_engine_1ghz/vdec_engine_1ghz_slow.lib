library (vdec_engine_slow) {
  cell (vdec_engine) {
  }
}
