# 150 MHz speed grade of the base outline

# The grade closes with the base's settings: its repair margins (0.3 ns of setup, 0.1 ns of routed hold) were
# first set here and now serve every configuration. Settings that the grade alone needs go here
