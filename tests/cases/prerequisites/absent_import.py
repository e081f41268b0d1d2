#!/usr/bin/env python3
# Script with an import that no machine provides

import mpr_absent_package

print(mpr_absent_package.__name__)
