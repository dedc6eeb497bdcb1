# Functional mode, IHP SG13G2

set occ_kit_sdc constraints/occ_ihp.sdc
set occ_scan_chains 0
source constraints/occ_func.sdc
