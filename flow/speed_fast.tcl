# 150 MHz speed grade of the base outline: the settings that differ from the 138 MHz grade (Plan of udc_remap,
# Speed grade)
