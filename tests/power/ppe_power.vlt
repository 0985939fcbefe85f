`verilator_config
public_flat_rd -module "ppe" -var "*"
