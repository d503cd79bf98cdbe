#!/bin/sh
# Typical timing view as the layout tool wrote it, without the derates on its clock-to-output arcs
# target: views-liberty VIEWS_LIBERTY_CORNERS=TT
# expect: compare_view_liberty: over: TT output_max:
cp "$1/logs/hazel_cls_TT_model.lib" "$1/hazel_cls_TT.lib"
! grep -q 'clock-to-output delays derated' "$1/hazel_cls_TT.lib"
