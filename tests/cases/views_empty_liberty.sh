#!/bin/sh
# Typical timing view written empty
# expect: check_views: FAIL: hazel_cls_TT.lib present and not empty
: > "$1/hazel_cls_TT.lib"
