/^  PIN rec_valid$/,/^  END rec_valid$/d
