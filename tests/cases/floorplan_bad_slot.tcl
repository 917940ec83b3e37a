set die_area_limit 30000
