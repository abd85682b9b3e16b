library (vdec_engine_typical) {
  cell (vdec_engine) {
  }
}
