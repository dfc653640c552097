# Own check rules
