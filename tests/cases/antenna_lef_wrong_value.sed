/^ *PIN lb_valid$/,/^ *END lb_valid$/s/ANTENNAGATEAREA 0\./ANTENNAGATEAREA 1./
