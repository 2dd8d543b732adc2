`verilator_config
// The harness samples the generation at every sdram edge, as the first synchronizer stage does
public_flat_rd -module "kh_capture" -var "generation"
