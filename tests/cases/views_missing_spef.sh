#!/bin/sh
# Parasitics left out of the views
# expect: check_views: FAIL: hazel_cls.spef present and not empty
rm "$1/hazel_cls.spef"
