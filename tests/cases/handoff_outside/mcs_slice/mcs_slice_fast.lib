library (mcs_slice_fast) {
  nom_voltage : 0.77;
  cell (mcs_slice) {
  }
}
