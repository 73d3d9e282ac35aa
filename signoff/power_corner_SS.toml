# The corner of the power check, and so of the ir check. The
# configurations include the file that -D power_corner selects.

[power]
corner = "SS"
