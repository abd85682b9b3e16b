library (vdec_engine_fast) {
  cell (vdec_engine) {
  }
}
