library (mcs_slice_slow) {
  nom_voltage : 0.63;
  cell (mcs_slice) {
  }
}
