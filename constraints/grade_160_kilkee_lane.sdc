# Timing views are written from kilkee_lane_views.sdc alone, since a view counts the clock port's driver into every arc.
source constraints/kilkee_lane_drivers.sdc
source constraints/grade_160_kilkee_lane_views.sdc
