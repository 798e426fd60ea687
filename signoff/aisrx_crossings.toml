# CROSSINGS
