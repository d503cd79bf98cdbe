# Parasitics pointed at a file that the router never wrote

set spef $pnr_dir/$stage.missing.spef
