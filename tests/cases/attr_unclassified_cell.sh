#!/bin/bash
# Layout with a buffer of no known name
set -u
folder=$1
mkdir -p $folder/layout
echo "attr_unclassified_cell: writing a two-cell layout with mystery1 in $folder/layout"

# Write one stage with a port buffer and a buffer that no step names mystery
cat > $folder/layout/final.def <<'DEF'
VERSION 5.8 ;
DESIGN hazel_cls ;
UNITS DISTANCE MICRONS 1000 ;
PINS 2 ;
- key_valid + NET key_valid + DIRECTION INPUT + USE SIGNAL ;
- res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
COMPONENTS 2 ;
- input1 BUFx2_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
- mystery1 BUFx2_ASAP7_75t_R + PLACED ( 2000 1000 ) N ;
END COMPONENTS
NETS 3 ;
- key_valid ( PIN key_valid ) ( input1 A ) + USE SIGNAL ;
- net1 ( input1 Y ) ( mystery1 A ) + USE SIGNAL ;
- res_valid ( PIN res_valid ) ( mystery1 Y ) + USE SIGNAL ;
END NETS
END DESIGN
DEF

# Attribute it, which must fail
echo "attr_unclassified_cell: attributing"
${ATTR_PYTHON:-python3} scripts/attribute_cells.py --start-dir $folder/layout --start-stages final \
    --pnr-dir $folder/layout --pnr-stages "" --lef $ATTR_LEF --out $folder/out
