library (mcs_slice_typical) {
  nom_voltage : 0.70;
  cell (mcs_slice) {
  }
}
