# no register may differ
