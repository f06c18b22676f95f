#!/bin/sh
cd "$(dirname "$0")/../../.."
python3 tests/unit/spectral/check.py
