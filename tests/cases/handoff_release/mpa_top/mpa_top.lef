MACRO mpa_top
END mpa_top
