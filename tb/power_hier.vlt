`verilator_config
hier_block -module "sch_tile"
