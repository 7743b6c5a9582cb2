# rows around the macros
cut_rows -row_min_width 5.0
