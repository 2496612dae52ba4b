/*
 * Compiled core of the test-pattern generator. It holds a combinational graph of primitive
 * nodes in topological order and gives three services on it: 3-valued good simulation of
 * 64 patterns a word, fault simulation of one word by single-fault propagation, and PODEM.
 * Every call treats each fault alone, so the results never depend on the thread count.
 */
#define _POSIX_C_SOURCE 200809L

#include <pthread.h>
#include <stdint.h>
#include <stdlib.h>
#include <string.h>

enum {
    OP_INPUT, OP_XSRC, OP_CONST0, OP_CONST1, OP_BUF, OP_NOT,
    OP_AND, OP_NAND, OP_OR, OP_NOR, OP_XOR, OP_XNOR, OP_MUX, OP_COUNT
};

#define INF 1000000000
#define VX 2

typedef struct {
    int n, n_inputs, n_observe, max_fanin;
    uint8_t *op;
    int32_t *fanin_ptr, *fanin;
    int32_t *fanout_ptr, *fanout;
    int32_t *inputs, *observe, *input_index;
    int8_t *input_fixed;
    uint8_t *is_observe, *reach;
    int32_t *level, *cc0, *cc1, *co, *dist;
    int32_t *level_start;
    int n_levels;
    /* good values with every free input X, in both machines (PODEM's byte layout) */
    uint8_t *base;
} model_t;

static int32_t sat_add(int64_t a, int64_t b)
{
    if (a >= INF || b >= INF || a + b >= INF)
        return INF;
    return (int32_t)(a + b);
}

static int32_t min32(int32_t a, int32_t b)
{
    return a < b ? a : b;
}

/* Scratch allocations abort on failure, because the API has no error return. */
static void *xmalloc(size_t bytes)
{
    void *p = malloc(bytes ? bytes : 1);
    if (!p)
        abort();
    return p;
}

static void *xcalloc(size_t count, size_t item)
{
    void *p = calloc(count ? count : 1, item);
    if (!p)
        abort();
    return p;
}

static void *xrealloc(void *old, size_t bytes)
{
    void *p = realloc(old, bytes ? bytes : 1);
    if (!p)
        abort();
    return p;
}

/* 3-valued evaluation of one gate over gathered fanin words */
static inline void eval_gate(int op, int k, const uint64_t *a1, const uint64_t *a0,
                             uint64_t *r1, uint64_t *r0)
{
    uint64_t o1 = 0, o0 = 0, t;
    int j;

    switch (op) {
    case OP_BUF:
        o1 = a1[0];
        o0 = a0[0];
        break;
    case OP_NOT:
        o1 = a0[0];
        o0 = a1[0];
        break;
    case OP_AND:
    case OP_NAND:
        o1 = ~(uint64_t)0;
        o0 = 0;
        for (j = 0; j < k; j++) {
            o1 &= a1[j];
            o0 |= a0[j];
        }
        if (op == OP_NAND) {
            t = o1;
            o1 = o0;
            o0 = t;
        }
        break;
    case OP_OR:
    case OP_NOR:
        o1 = 0;
        o0 = ~(uint64_t)0;
        for (j = 0; j < k; j++) {
            o1 |= a1[j];
            o0 &= a0[j];
        }
        if (op == OP_NOR) {
            t = o1;
            o1 = o0;
            o0 = t;
        }
        break;
    case OP_XOR:
    case OP_XNOR:
        o1 = a1[0];
        o0 = a0[0];
        for (j = 1; j < k; j++) {
            t = (o1 & a0[j]) | (o0 & a1[j]);
            o0 = (o1 & a1[j]) | (o0 & a0[j]);
            o1 = t;
        }
        if (op == OP_XNOR) {
            t = o1;
            o1 = o0;
            o0 = t;
        }
        break;
    case OP_MUX:
        o1 = (a1[0] & a1[2]) | (a0[0] & a1[1]) | (a1[1] & a1[2]);
        o0 = (a1[0] & a0[2]) | (a0[0] & a0[1]) | (a0[1] & a0[2]);
        break;
    default:
        break;
    }
    *r1 = o1;
    *r0 = o0;
}

static void source_value(const model_t *m, int u, uint64_t *r1, uint64_t *r0)
{
    switch (m->op[u]) {
    case OP_CONST0:
        *r1 = 0;
        *r0 = ~(uint64_t)0;
        break;
    case OP_CONST1:
        *r1 = ~(uint64_t)0;
        *r0 = 0;
        break;
    default:
        *r1 = 0;
        *r0 = 0;
        break;
    }
}

/* Model set-up */

void atpg_free(void *handle)
{
    model_t *m = handle;

    if (!m)
        return;
    free(m->op);
    free(m->fanin_ptr);
    free(m->fanin);
    free(m->fanout_ptr);
    free(m->fanout);
    free(m->inputs);
    free(m->observe);
    free(m->input_index);
    free(m->input_fixed);
    free(m->is_observe);
    free(m->reach);
    free(m->level);
    free(m->level_start);
    free(m->cc0);
    free(m->cc1);
    free(m->co);
    free(m->dist);
    free(m->base);
    free(m);
}

static int check_arity(int op, int k)
{
    switch (op) {
    case OP_INPUT:
    case OP_XSRC:
    case OP_CONST0:
    case OP_CONST1:
        return k == 0;
    case OP_BUF:
    case OP_NOT:
        return k == 1;
    case OP_MUX:
        return k == 3;
    default:
        return op < OP_COUNT && k >= 1;
    }
}

static void controllability(model_t *m)
{
    int u, j;

    for (u = 0; u < m->n; u++) {
        const int32_t *fi = m->fanin + m->fanin_ptr[u];
        int k = m->fanin_ptr[u + 1] - m->fanin_ptr[u];
        int32_t c0 = INF, c1 = INF;
        int64_t even, odd, next_even;

        switch (m->op[u]) {
        case OP_INPUT: {
            int fixed = m->input_fixed[m->input_index[u]];
            c0 = fixed == 1 ? INF : (fixed == 0 ? 0 : 1);
            c1 = fixed == 0 ? INF : (fixed == 1 ? 0 : 1);
            break;
        }
        case OP_XSRC:
            break;
        case OP_CONST0:
            c0 = 0;
            break;
        case OP_CONST1:
            c1 = 0;
            break;
        case OP_BUF:
            c0 = sat_add(m->cc0[fi[0]], 1);
            c1 = sat_add(m->cc1[fi[0]], 1);
            break;
        case OP_NOT:
            c0 = sat_add(m->cc1[fi[0]], 1);
            c1 = sat_add(m->cc0[fi[0]], 1);
            break;
        case OP_AND:
        case OP_NAND:
            c1 = 0;
            for (j = 0; j < k; j++) {
                c0 = min32(c0, m->cc0[fi[j]]);
                c1 = sat_add(c1, m->cc1[fi[j]]);
            }
            c0 = sat_add(c0, 1);
            c1 = sat_add(c1, 1);
            if (m->op[u] == OP_NAND) {
                int32_t t = c0;
                c0 = c1;
                c1 = t;
            }
            break;
        case OP_OR:
        case OP_NOR:
            c0 = 0;
            for (j = 0; j < k; j++) {
                c1 = min32(c1, m->cc1[fi[j]]);
                c0 = sat_add(c0, m->cc0[fi[j]]);
            }
            c0 = sat_add(c0, 1);
            c1 = sat_add(c1, 1);
            if (m->op[u] == OP_NOR) {
                int32_t t = c0;
                c0 = c1;
                c1 = t;
            }
            break;
        case OP_XOR:
        case OP_XNOR:
            even = 0;
            odd = INF;
            for (j = 0; j < k; j++) {
                next_even = min32(sat_add(even, m->cc0[fi[j]]), sat_add(odd, m->cc1[fi[j]]));
                odd = min32(sat_add(even, m->cc1[fi[j]]), sat_add(odd, m->cc0[fi[j]]));
                even = next_even;
            }
            c0 = sat_add(even, 1);
            c1 = sat_add(odd, 1);
            if (m->op[u] == OP_XNOR) {
                int32_t t = c0;
                c0 = c1;
                c1 = t;
            }
            break;
        case OP_MUX: {
            int s = fi[0], a = fi[1], b = fi[2];
            /* the last term is the consensus of equal data, which holds under an X select */
            c0 = min32(min32(sat_add(m->cc0[s], m->cc0[a]), sat_add(m->cc1[s], m->cc0[b])),
                       sat_add(m->cc0[a], m->cc0[b]));
            c1 = min32(min32(sat_add(m->cc0[s], m->cc1[a]), sat_add(m->cc1[s], m->cc1[b])),
                       sat_add(m->cc1[a], m->cc1[b]));
            c0 = sat_add(c0, 1);
            c1 = sat_add(c1, 1);
            break;
        }
        }
        m->cc0[u] = c0;
        m->cc1[u] = c1;
    }
}

/* cost of holding the other fanins of gate g so that position p is seen at its output */
static int32_t side_cost(const model_t *m, int g, int p)
{
    const int32_t *fi = m->fanin + m->fanin_ptr[g];
    int k = m->fanin_ptr[g + 1] - m->fanin_ptr[g];
    int64_t sum = 0;
    int j;

    switch (m->op[g]) {
    case OP_BUF:
    case OP_NOT:
        return 0;
    case OP_MUX:
        if (p == 0)
            return min32(sat_add(m->cc0[fi[1]], m->cc1[fi[2]]), sat_add(m->cc1[fi[1]], m->cc0[fi[2]]));
        return p == 1 ? m->cc0[fi[0]] : m->cc1[fi[0]];
    default:
        break;
    }
    for (j = 0; j < k; j++) {
        int32_t c;
        if (j == p)
            continue;
        switch (m->op[g]) {
        case OP_AND:
        case OP_NAND:
            c = m->cc1[fi[j]];
            break;
        case OP_OR:
        case OP_NOR:
            c = m->cc0[fi[j]];
            break;
        default:
            c = min32(m->cc0[fi[j]], m->cc1[fi[j]]);
            break;
        }
        sum = sat_add(sum, c);
    }
    return (int32_t)sum;
}

static void observability(model_t *m)
{
    int u, j;

    for (u = 0; u < m->n; u++) {
        m->co[u] = m->is_observe[u] ? 0 : INF;
        m->dist[u] = m->is_observe[u] ? 0 : INF;
    }

    /* fanouts have higher ids, so a node is final before its fanins are visited */
    for (u = m->n - 1; u >= 0; u--) {
        int k = m->fanin_ptr[u + 1] - m->fanin_ptr[u];
        const int32_t *fi = m->fanin + m->fanin_ptr[u];
        for (j = 0; j < k; j++) {
            int v = fi[j];
            if (m->dist[u] < INF)
                m->dist[v] = min32(m->dist[v], m->dist[u] + 1);
            if (m->co[u] < INF)
                m->co[v] = min32(m->co[v], sat_add(sat_add(m->co[u], side_cost(m, u, j)), 1));
        }
    }
    for (u = 0; u < m->n; u++)
        m->reach[u] = m->dist[u] < INF;
}

static int base_values(model_t *m)
{
    uint64_t *v1 = malloc(sizeof(uint64_t) * m->n);
    uint64_t *v0 = malloc(sizeof(uint64_t) * m->n);
    uint64_t *a1 = malloc(sizeof(uint64_t) * m->max_fanin);
    uint64_t *a0 = malloc(sizeof(uint64_t) * m->max_fanin);
    int u, j;

    if (!v1 || !v0 || !a1 || !a0) {
        free(v1);
        free(v0);
        free(a1);
        free(a0);
        return 0;
    }

    for (u = 0; u < m->n; u++) {
        int k = m->fanin_ptr[u + 1] - m->fanin_ptr[u];
        const int32_t *fi = m->fanin + m->fanin_ptr[u];
        if (m->op[u] == OP_INPUT) {
            int fixed = m->input_fixed[m->input_index[u]];
            v1[u] = fixed == 1 ? ~(uint64_t)0 : 0;
            v0[u] = fixed == 0 ? ~(uint64_t)0 : 0;
        } else if (k == 0) {
            source_value(m, u, &v1[u], &v0[u]);
        } else {
            for (j = 0; j < k; j++) {
                a1[j] = v1[fi[j]];
                a0[j] = v0[fi[j]];
            }
            eval_gate(m->op[u], k, a1, a0, &v1[u], &v0[u]);
        }
        m->base[u] = (uint8_t)(((v1[u] & 1) ? 3 : 0) | ((v0[u] & 1) ? 12 : 0));
    }
    free(v1);
    free(v0);
    free(a1);
    free(a0);
    return 1;
}

#define DUP(dst, src, count)                                            \
    do {                                                                \
        size_t bytes_ = sizeof(*(src)) * (size_t)(count);               \
        (dst) = malloc(bytes_ ? bytes_ : 1);                            \
        if (!(dst))                                                     \
            goto fail;                                                  \
        if (bytes_)                                                     \
            memcpy((dst), (src), bytes_);                               \
    } while (0)

#define ALLOC(dst, count)                                               \
    do {                                                                \
        (dst) = calloc((size_t)(count) ? (size_t)(count) : 1, sizeof(*(dst))); \
        if (!(dst))                                                     \
            goto fail;                                                  \
    } while (0)

void *atpg_new(int n, const uint8_t *op, const int32_t *fanin_ptr, const int32_t *fanin,
               int n_inputs, const int32_t *inputs, const int8_t *input_fixed,
               int n_observe, const int32_t *observe)
{
    model_t *m;
    int u, i, j, edges;
    int32_t *fill = NULL;

    if (n <= 0 || n_inputs < 0 || n_observe < 0 || fanin_ptr[0] != 0)
        return NULL;
    m = calloc(1, sizeof(model_t));
    if (!m)
        return NULL;
    m->n = n;
    m->n_inputs = n_inputs;
    m->n_observe = n_observe;
    edges = fanin_ptr[n];

    DUP(m->op, op, n);
    DUP(m->fanin_ptr, fanin_ptr, n + 1);
    DUP(m->fanin, fanin, edges);
    DUP(m->inputs, inputs, n_inputs);
    DUP(m->input_fixed, input_fixed, n_inputs);
    DUP(m->observe, observe, n_observe);
    ALLOC(m->input_index, n);
    ALLOC(m->is_observe, n);
    ALLOC(m->reach, n);
    ALLOC(m->level, n);
    ALLOC(m->cc0, n);
    ALLOC(m->cc1, n);
    ALLOC(m->co, n);
    ALLOC(m->dist, n);
    ALLOC(m->base, n);
    ALLOC(m->fanout_ptr, n + 1);
    ALLOC(m->fanout, edges);

    /* structure checks */
    m->max_fanin = 3;
    for (u = 0; u < n; u++) {
        int k = fanin_ptr[u + 1] - fanin_ptr[u];
        if (k < 0 || op[u] >= OP_COUNT || !check_arity(op[u], k))
            goto fail;
        for (j = fanin_ptr[u]; j < fanin_ptr[u + 1]; j++)
            if (fanin[j] < 0 || fanin[j] >= u)
                goto fail;
        if (k > m->max_fanin)
            m->max_fanin = k;
        m->input_index[u] = -1;
    }
    for (i = 0; i < n_inputs; i++) {
        int v = inputs[i];
        if (v < 0 || v >= n || op[v] != OP_INPUT || m->input_index[v] >= 0)
            goto fail;
        if (input_fixed[i] < -1 || input_fixed[i] > 1)
            goto fail;
        m->input_index[v] = i;
    }
    for (u = 0; u < n; u++)
        if (op[u] == OP_INPUT && m->input_index[u] < 0)
            goto fail;
    for (i = 0; i < n_observe; i++) {
        if (observe[i] < 0 || observe[i] >= n)
            goto fail;
        m->is_observe[observe[i]] = 1;
    }

    /* fanout lists, one entry for each fanin position */
    for (j = 0; j < edges; j++)
        m->fanout_ptr[fanin[j] + 1]++;
    for (u = 0; u < n; u++)
        m->fanout_ptr[u + 1] += m->fanout_ptr[u];
    ALLOC(fill, n);
    for (u = 0; u < n; u++)
        for (j = fanin_ptr[u]; j < fanin_ptr[u + 1]; j++) {
            int v = fanin[j];
            m->fanout[m->fanout_ptr[v] + fill[v]++] = u;
        }
    free(fill);
    fill = NULL;

    for (u = 0; u < n; u++) {
        int lv = 0;
        for (j = fanin_ptr[u]; j < fanin_ptr[u + 1]; j++)
            if (m->level[fanin[j]] + 1 > lv)
                lv = m->level[fanin[j]] + 1;
        m->level[u] = lv;
        if (lv + 1 > m->n_levels)
            m->n_levels = lv + 1;
    }
    ALLOC(m->level_start, m->n_levels + 1);
    for (u = 0; u < n; u++)
        m->level_start[m->level[u] + 1]++;
    for (i = 0; i < m->n_levels; i++)
        m->level_start[i + 1] += m->level_start[i];
    controllability(m);
    observability(m);
    if (!base_values(m))
        goto fail;
    return m;

fail:
    free(fill);
    atpg_free(m);
    return NULL;
}

/* Good simulation */

static void simulate_word(const model_t *m, const uint64_t *pin1, const uint64_t *pin0, int stride,
                          uint64_t *v1, uint64_t *v0, uint64_t *a1, uint64_t *a0)
{
    int u, j;

    for (u = 0; u < m->n; u++) {
        int p = m->fanin_ptr[u], k = m->fanin_ptr[u + 1] - p;
        const int32_t *fi = m->fanin + p;
        if (m->op[u] == OP_INPUT) {
            int i = m->input_index[u];
            int fixed = m->input_fixed[i];
            if (fixed < 0) {
                v1[u] = pin1[(size_t)i * stride];
                v0[u] = pin0[(size_t)i * stride];
            } else {
                v1[u] = fixed ? ~(uint64_t)0 : 0;
                v0[u] = fixed ? 0 : ~(uint64_t)0;
            }
        } else if (k == 0) {
            source_value(m, u, &v1[u], &v0[u]);
        } else {
            for (j = 0; j < k; j++) {
                a1[j] = v1[fi[j]];
                a0[j] = v0[fi[j]];
            }
            eval_gate(m->op[u], k, a1, a0, &v1[u], &v0[u]);
        }
    }
}

void atpg_goodsim(void *handle, int W, const uint64_t *in1, const uint64_t *in0,
                  uint64_t *obs1, uint64_t *obs0)
{
    const model_t *m = handle;
    uint64_t *v1 = xmalloc(sizeof(uint64_t) * m->n);
    uint64_t *v0 = xmalloc(sizeof(uint64_t) * m->n);
    uint64_t *a1 = xmalloc(sizeof(uint64_t) * m->max_fanin);
    uint64_t *a0 = xmalloc(sizeof(uint64_t) * m->max_fanin);
    int w, o;

    for (w = 0; w < W; w++) {
        simulate_word(m, in1 + w, in0 + w, W, v1, v0, a1, a0);
        for (o = 0; o < m->n_observe; o++) {
            obs1[(size_t)o * W + w] = v1[m->observe[o]];
            obs0[(size_t)o * W + w] = v0[m->observe[o]];
        }
    }
    free(v1);
    free(v0);
    free(a1);
    free(a0);
}

/*
 * Event queue by level. A node is queued at most once at a time, so the slots of one level
 * never outnumber its nodes, and events only ever go to higher levels than the node that
 * raised them.
 */
typedef struct {
    int32_t *slot, *fill;
    int low, high;
} level_queue_t;

static void queue_init(level_queue_t *q, const model_t *m)
{
    q->slot = xmalloc(sizeof(int32_t) * m->n);
    q->fill = xcalloc(m->n_levels, sizeof(int32_t));
    q->low = m->n_levels;
    q->high = -1;
}

static void queue_free(level_queue_t *q)
{
    free(q->slot);
    free(q->fill);
}

static inline void queue_push(level_queue_t *q, const model_t *m, int v)
{
    int l = m->level[v];

    q->slot[m->level_start[l] + q->fill[l]++] = v;
    if (l < q->low)
        q->low = l;
    if (l > q->high)
        q->high = l;
}

/* next node in level order, or -1 once the queue is empty */
static inline int queue_pop(level_queue_t *q, const model_t *m)
{
    while (q->low <= q->high) {
        int l = q->low;
        if (q->fill[l] > 0)
            return q->slot[m->level_start[l] + --q->fill[l]];
        q->low++;
    }
    q->low = m->n_levels;
    q->high = -1;
    return -1;
}

static void queue_clear(level_queue_t *q, const model_t *m)
{
    int l;

    for (l = q->low; l <= q->high; l++)
        q->fill[l] = 0;
    q->low = m->n_levels;
    q->high = -1;
}

/* Fault simulation */

typedef struct {
    uint64_t v1, v0;
} pair_t;

/* faulty value of one node, valid while stamp matches the fault being simulated */
typedef struct {
    uint64_t v1, v0;
    uint32_t stamp, queued;
} scratch_t;

typedef struct {
    const model_t *m;
    const pair_t *good;
    uint64_t valid;
    const int32_t *node, *cond;
    const int8_t *value, *cond_value;
    uint64_t *det, *pos;
    int first, last;
} faultsim_job_t;

static int compare_key(const void *pa, const void *pb)
{
    uint64_t a = *(const uint64_t *)pa, b = *(const uint64_t *)pb;
    return (a > b) - (a < b);
}

static void *faultsim_worker(void *arg)
{
    faultsim_job_t *job = arg;
    const model_t *m = job->m;
    const pair_t *good = job->good;
    scratch_t *faulty = xcalloc(m->n, sizeof(scratch_t));
    uint64_t *a1 = xmalloc(sizeof(uint64_t) * m->max_fanin);
    uint64_t *a0 = xmalloc(sizeof(uint64_t) * m->max_fanin);
    uint64_t *order = xmalloc(sizeof(uint64_t) * (size_t)(job->last - job->first));
    uint32_t stamp = 0;
    int f, i, j, u, total = job->last - job->first;
    level_queue_t queue;

    queue_init(&queue, m);

    /* Faults go in order of their site, so that neighbouring cones find the scratch still in
       cache. Each result lands at its own index, so the order changes nothing else. */
    for (i = 0; i < total; i++)
        order[i] = ((uint64_t)(uint32_t)job->node[job->first + i] << 32) | (uint32_t)(job->first + i);
    qsort(order, total, sizeof(uint64_t), compare_key);

    for (i = 0; i < total; i++) {
        int site, cond;
        uint64_t care = job->valid, det = 0, pos = 0, s1, s0;

        f = (int)(order[i] & 0xffffffffu);
        site = job->node[f];
        cond = job->cond[f];
        if (cond >= 0)
            care &= job->cond_value[f] ? good[cond].v1 : good[cond].v0;
        s1 = job->value[f] ? ~(uint64_t)0 : 0;
        s0 = ~s1;
        if (!care || !m->reach[site] || (s1 == good[site].v1 && s0 == good[site].v0)) {
            job->det[f] = 0;
            job->pos[f] = 0;
            continue;
        }
        if (++stamp == 0) {
            for (u = 0; u < m->n; u++)
                faulty[u].stamp = faulty[u].queued = 0;
            stamp = 1;
        }

        /* the site is handled as the first event, with its value forced */
        queue_push(&queue, m, site);
        faulty[site].queued = stamp;
        while ((u = queue_pop(&queue, m)) >= 0) {
            int p = m->fanin_ptr[u];
            uint64_t r1, r0;

            if (u == site) {
                r1 = s1;
                r0 = s0;
            } else {
                const int32_t *fi = m->fanin + p;
                int k = m->fanin_ptr[u + 1] - p;
                for (j = 0; j < k; j++) {
                    const scratch_t *v = &faulty[fi[j]];
                    if (v->stamp == stamp) {
                        a1[j] = v->v1;
                        a0[j] = v->v0;
                    } else {
                        a1[j] = good[fi[j]].v1;
                        a0[j] = good[fi[j]].v0;
                    }
                }
                eval_gate(m->op[u], k, a1, a0, &r1, &r0);
                if (r1 == good[u].v1 && r0 == good[u].v0)
                    continue;
            }
            faulty[u].v1 = r1;
            faulty[u].v0 = r0;
            faulty[u].stamp = stamp;
            if (m->is_observe[u]) {
                det |= ((good[u].v1 & r0) | (good[u].v0 & r1)) & care;
                pos |= (good[u].v1 | good[u].v0) & ~(r1 | r0) & care;
                if (det == care) {
                    queue_clear(&queue, m);
                    break;
                }
            }
            for (j = m->fanout_ptr[u]; j < m->fanout_ptr[u + 1]; j++) {
                int v = m->fanout[j];
                if (faulty[v].queued != stamp && m->reach[v]) {
                    faulty[v].queued = stamp;
                    queue_push(&queue, m, v);
                }
            }
        }
        job->det[f] = det;
        job->pos[f] = pos & ~det;
    }
    queue_free(&queue);
    free(order);
    free(faulty);
    free(a1);
    free(a0);
    return NULL;
}

static int clamp_threads(int threads, int nf)
{
    if (threads < 1)
        threads = 1;
    if (threads > nf)
        threads = nf > 0 ? nf : 1;
    return threads;
}

/* Job 0 runs in the calling thread. A thread that can't be started runs its job here too. */
static void run_jobs(void *(*worker)(void *), void *jobs, size_t size, int count)
{
    pthread_t *ids = xcalloc(count, sizeof(pthread_t));
    char *started = xcalloc(count, 1);
    int t;

    for (t = 1; t < count; t++)
        started[t] = pthread_create(&ids[t], NULL, worker, (char *)jobs + t * size) == 0;
    worker(jobs);
    for (t = 1; t < count; t++) {
        if (started[t])
            pthread_join(ids[t], NULL);
        else
            worker((char *)jobs + t * size);
    }
    free(ids);
    free(started);
}

void atpg_faultsim(void *handle, int npat, const uint64_t *in1, const uint64_t *in0,
                   int nf, const int32_t *node, const int8_t *value, const int32_t *cond,
                   const int8_t *cond_value, uint64_t *det, uint64_t *pos, int threads)
{
    const model_t *m = handle;
    uint64_t *g1 = xmalloc(sizeof(uint64_t) * m->n);
    uint64_t *g0 = xmalloc(sizeof(uint64_t) * m->n);
    uint64_t *a1 = xmalloc(sizeof(uint64_t) * m->max_fanin);
    uint64_t *a0 = xmalloc(sizeof(uint64_t) * m->max_fanin);
    pair_t *good = xmalloc(sizeof(pair_t) * m->n);
    faultsim_job_t *jobs;
    int t, u, chunk;

    /* good values side by side, so a fanin costs one cache line */
    simulate_word(m, in1, in0, 1, g1, g0, a1, a0);
    for (u = 0; u < m->n; u++) {
        good[u].v1 = g1[u];
        good[u].v0 = g0[u];
    }
    threads = clamp_threads(threads, nf);
    jobs = xcalloc(threads, sizeof(faultsim_job_t));
    chunk = (nf + threads - 1) / threads;
    for (t = 0; t < threads; t++) {
        faultsim_job_t *job = &jobs[t];
        job->m = m;
        job->good = good;
        job->valid = npat >= 64 ? ~(uint64_t)0 : (npat <= 0 ? 0 : (((uint64_t)1 << npat) - 1));
        job->node = node;
        job->value = value;
        job->cond = cond;
        job->cond_value = cond_value;
        job->det = det;
        job->pos = pos;
        job->first = t * chunk < nf ? t * chunk : nf;
        job->last = (t + 1) * chunk < nf ? (t + 1) * chunk : nf;
    }
    run_jobs(faultsim_worker, jobs, sizeof(faultsim_job_t), threads);
    free(jobs);
    free(good);
    free(g1);
    free(g0);
    free(a1);
    free(a0);
}

/*
 * PODEM
 *
 * Each node keeps one byte: bits 0-1 say known 1 and bits 2-3 known 0, the lower bit of
 * each pair for the good machine and the upper for the faulty one (neither = X). The word
 * evaluation above then serves both machines at once. Every change goes on a trail, which
 * undoes decisions and brings the thread back to the base state after each fault.
 */

enum { STEP_SUCCESS, STEP_FAIL, STEP_DECIDE };

typedef struct {
    int32_t co, dist, level, node;
} frontier_t;

typedef struct {
    int32_t node, trail;
    int8_t value, flipped;
} decision_t;

typedef struct {
    int32_t node, level;
    uint8_t value;
} trail_t;

typedef struct {
    int32_t node, aux;
} entry_t;

/* with either set, any known value will do (a side input of an XOR) */
typedef struct {
    int32_t node;
    int8_t value, lane, either;
} objective_t;

typedef struct {
    const model_t *m;
    uint8_t *value, *queued, *xstate;
    level_queue_t queue;

    /* visit stamps of the backward searches and of the forward (X-path) searches */
    uint32_t *mark, *xmark;
    uint32_t mstamp, xstamp;

    trail_t *trail;
    size_t trail_count, trail_cap;
    decision_t *decisions;
    int decision_count;

    /* decision level at which each node last changed (-1 in the base state), and the level
       of each input's current decision (valid only while that decision stands) */
    int32_t *set_level, *input_level;

    /* conflict sets: bit sets over decision levels, one for the search and one kept for the
       first branch of every flipped decision */
    uint64_t *conflict, *branch_conflict;
    int32_t *anchor;
    int words;
    uint32_t *emark, *wmark;
    uint32_t estamp, wstamp;
    entry_t *estack, *wstack;
    size_t estack_cap, wstack_cap;

    /* answers of can_reach for the current step, keyed by node, value and lane */
    uint32_t *reach_mark;
    uint8_t *reach_memo;
    uint32_t reach_stamp;
    entry_t *rstack, *questions;
    size_t rstack_cap;
    entry_t *stack;
    size_t stack_cap;
    frontier_t *frontier;
    size_t frontier_cap;

    uint64_t *a1, *a0;
    entry_t *cand;
    int32_t *cand_key;
    objective_t *objectives;

    int site, stuck, cond, cond_value;

    /* the last decision serves the condition or the excitation, which every test needs */
    int required;
} podem_t;

static void *reserve(void *array, size_t *cap, size_t need, size_t item)
{
    size_t cap2 = *cap ? *cap : 1024;

    if (need <= *cap)
        return array;
    while (cap2 < need)
        cap2 *= 2;
    *cap = cap2;
    return xrealloc(array, cap2 * item);
}

#define RESERVE(array, cap, need) ((array) = reserve((array), &(cap), (need), sizeof(*(array))))

static inline int ones(const podem_t *c, int u)
{
    return c->value[u] & 3;
}

static inline int zeros(const podem_t *c, int u)
{
    return c->value[u] >> 2;
}

static inline int good_of(const podem_t *c, int u)
{
    return (c->value[u] & 1) ? 1 : ((c->value[u] & 4) ? 0 : VX);
}

static inline int lane_of(const podem_t *c, int u, int lane)
{
    return ((c->value[u] >> lane) & 1) ? 1 : (((c->value[u] >> (lane + 2)) & 1) ? 0 : VX);
}

/* good and faulty both known and different */
static inline int is_diff(const podem_t *c, int u)
{
    return ((ones(c, u) & (zeros(c, u) >> 1)) | (zeros(c, u) & (ones(c, u) >> 1))) & 1;
}

/* anything but both machines known and equal */
static inline int is_potential(const podem_t *c, int u)
{
    return ones(c, u) != 3 && zeros(c, u) != 3;
}

static inline int any_x(const podem_t *c, int u)
{
    return (ones(c, u) | zeros(c, u)) != 3;
}

static inline int is_open_input(const podem_t *c, int u)
{
    const model_t *m = c->m;
    return m->op[u] == OP_INPUT && m->input_fixed[m->input_index[u]] < 0 && good_of(c, u) == VX;
}

static void set_value(podem_t *c, int u, uint8_t n1, uint8_t n0)
{
    const model_t *m = c->m;
    int j;

    RESERVE(c->trail, c->trail_cap, c->trail_count + 1);
    c->trail[c->trail_count].node = u;
    c->trail[c->trail_count].value = c->value[u];
    c->trail[c->trail_count].level = c->set_level[u];
    c->trail_count++;
    c->value[u] = (uint8_t)(n1 | (n0 << 2));
    c->set_level[u] = c->decision_count - 1;
    for (j = m->fanout_ptr[u]; j < m->fanout_ptr[u + 1]; j++) {
        int v = m->fanout[j];
        if (!c->queued[v]) {
            c->queued[v] = 1;
            queue_push(&c->queue, m, v);
        }
    }
}

static void undo_to(podem_t *c, size_t position)
{
    while (c->trail_count > position) {
        const trail_t *t = &c->trail[--c->trail_count];
        c->value[t->node] = t->value;
        c->set_level[t->node] = t->level;
    }
}

/* the faulty lane of the site always holds the stuck value */
static inline void force_site(const podem_t *c, int u, uint8_t *n1, uint8_t *n0)
{
    if (u == c->site) {
        *n1 = (uint8_t)((*n1 & 1) | (c->stuck ? 2 : 0));
        *n0 = (uint8_t)((*n0 & 1) | (c->stuck ? 0 : 2));
    }
}

static void imply(podem_t *c)
{
    const model_t *m = c->m;
    int j, u;

    while ((u = queue_pop(&c->queue, m)) >= 0) {
        int p = m->fanin_ptr[u], k = m->fanin_ptr[u + 1] - p;
        const int32_t *fi = m->fanin + p;
        uint64_t r1, r0;
        uint8_t n1, n0;

        c->queued[u] = 0;
        for (j = 0; j < k; j++) {
            c->a1[j] = ones(c, fi[j]);
            c->a0[j] = zeros(c, fi[j]);
        }
        eval_gate(m->op[u], k, c->a1, c->a0, &r1, &r0);
        n1 = (uint8_t)(r1 & 3);
        n0 = (uint8_t)(r0 & 3);
        force_site(c, u, &n1, &n0);
        if (n1 != ones(c, u) || n0 != zeros(c, u))
            set_value(c, u, n1, n0);
    }
}

static void assign_input(podem_t *c, int u, int value)
{
    uint8_t n1 = value ? 3 : 0, n0 = value ? 0 : 3;

    force_site(c, u, &n1, &n0);
    set_value(c, u, n1, n0);
    imply(c);
}

static void next_stamp(uint32_t *marks, uint32_t *stamp, int n)
{
    if (++*stamp == 0) {
        memset(marks, 0, sizeof(uint32_t) * n);
        *stamp = 1;
    }
}

static void add_objective(podem_t *c, int *count, int node, int value, int lane)
{
    c->objectives[*count].node = node;
    c->objectives[*count].value = (int8_t)value;
    c->objectives[*count].either = 0;
    c->objectives[(*count)++].lane = (int8_t)lane;
}

static void add_candidate(podem_t *c, int *count, int node, int value, int32_t key)
{
    c->cand[*count].node = node;
    c->cand[*count].aux = value;
    c->cand_key[(*count)++] = key;
}

/*
 * Can u still take value in this lane, by some setting of the open inputs? The answer
 * ignores reconvergence, so "yes" may be wrong but "no" is exact, and a "no" prunes a
 * backtrace or blocks a gate. Results are kept for one step in reach_memo (0 unknown,
 * 1 no, 2 yes, 3 pending).
 */
static inline int reach_key(int u, int value, int lane)
{
    return (u * 2 + value) * 2 + lane;
}

/* the answer when it needs no fanins: 0 no, 1 yes, -1 not settled */
static int reach_base(const podem_t *c, int u, int value, int lane)
{
    const model_t *m = c->m;
    int known = lane_of(c, u, lane);

    if (known != VX)
        return known == value;
    if (m->op[u] == OP_INPUT)
        return 1;
    if (m->op[u] == OP_XSRC)
        return 0;
    if (lane == 0 && (value ? m->cc1[u] : m->cc0[u]) >= INF)
        return 0;
    return -1;
}

static inline int reach_get(const podem_t *c, int u, int value, int lane)
{
    int base = reach_base(c, u, value, lane), key;

    if (base >= 0)
        return base;
    key = reach_key(u, value, lane);
    return c->reach_mark[key] == c->reach_stamp && c->reach_memo[key] == 2;
}

/* fanin questions of an unsettled node, as (node, value) */
static void add_question(podem_t *c, int *count, int node, int value)
{
    c->questions[*count].node = node;
    c->questions[(*count)++].aux = value;
}

static int reach_children(podem_t *c, int u, int value)
{
    const model_t *m = c->m;
    const int32_t *fi = m->fanin + m->fanin_ptr[u];
    int k = m->fanin_ptr[u + 1] - m->fanin_ptr[u], op = m->op[u], count = 0, j;

    switch (op) {
    case OP_BUF:
    case OP_NOT:
        add_question(c, &count, fi[0], op == OP_NOT ? !value : value);
        break;
    case OP_AND:
    case OP_NAND:
    case OP_OR:
    case OP_NOR: {
        int e = value ^ (op == OP_NAND || op == OP_NOR);
        for (j = 0; j < k; j++)
            add_question(c, &count, fi[j], e);
        break;
    }
    case OP_XOR:
    case OP_XNOR:
        for (j = 0; j < k; j++) {
            add_question(c, &count, fi[j], 0);
            add_question(c, &count, fi[j], 1);
        }
        break;
    case OP_MUX:
        add_question(c, &count, fi[0], 0);
        add_question(c, &count, fi[0], 1);
        add_question(c, &count, fi[1], value);
        add_question(c, &count, fi[2], value);
        break;
    default:
        break;
    }
    return count;
}

static int reach_combine(const podem_t *c, int u, int value, int lane)
{
    const model_t *m = c->m;
    const int32_t *fi = m->fanin + m->fanin_ptr[u];
    int k = m->fanin_ptr[u + 1] - m->fanin_ptr[u], op = m->op[u], j;

    switch (op) {
    case OP_BUF:
        return reach_get(c, fi[0], value, lane);
    case OP_NOT:
        return reach_get(c, fi[0], !value, lane);
    case OP_AND:
    case OP_NAND:
    case OP_OR:
    case OP_NOR: {
        int e = value ^ (op == OP_NAND || op == OP_NOR);
        int controlling = (op == OP_OR || op == OP_NOR);
        for (j = 0; j < k; j++) {
            int r = reach_get(c, fi[j], e, lane);
            if (e == controlling && r)
                return 1;
            if (e != controlling && !r)
                return 0;
        }
        return e != controlling;
    }
    case OP_XOR:
    case OP_XNOR: {
        int even = 1, odd = 0;
        for (j = 0; j < k; j++) {
            int r0 = reach_get(c, fi[j], 0, lane), r1 = reach_get(c, fi[j], 1, lane);
            int next_even = (even && r0) || (odd && r1);
            odd = (even && r1) || (odd && r0);
            even = next_even;
        }
        return (value ^ (op == OP_XNOR)) ? odd : even;
    }
    case OP_MUX: {
        int s0 = reach_get(c, fi[0], 0, lane), s1 = reach_get(c, fi[0], 1, lane);
        int a = reach_get(c, fi[1], value, lane), b = reach_get(c, fi[2], value, lane);
        return (s0 && a) || (s1 && b) || (a && b);
    }
    default:
        return 0;
    }
}

static int can_reach(podem_t *c, int start, int start_value, int lane)
{
    size_t sp = 0;
    int base = reach_base(c, start, start_value, lane), j;

    if (base >= 0)
        return base;
    RESERVE(c->rstack, c->rstack_cap, 1);
    c->rstack[sp].node = start;
    c->rstack[sp++].aux = start_value;
    while (sp > 0) {
        int u = c->rstack[sp - 1].node, value = c->rstack[sp - 1].aux;
        int key = reach_key(u, value, lane), count;

        if (c->reach_mark[key] == c->reach_stamp && c->reach_memo[key] != 3) {
            sp--;
            continue;
        }
        if (c->reach_mark[key] == c->reach_stamp) {
            c->reach_memo[key] = reach_combine(c, u, value, lane) ? 2 : 1;
            sp--;
            continue;
        }
        c->reach_mark[key] = c->reach_stamp;
        c->reach_memo[key] = 3;
        count = reach_children(c, u, value);
        RESERVE(c->rstack, c->rstack_cap, sp + (size_t)count);
        for (j = 0; j < count; j++) {
            int v = c->questions[j].node, w = c->questions[j].aux;
            if (reach_base(c, v, w, lane) < 0 && c->reach_mark[reach_key(v, w, lane)] != c->reach_stamp) {
                c->rstack[sp].node = v;
                c->rstack[sp++].aux = w;
            }
        }
    }
    return reach_get(c, start, start_value, lane);
}

/*
 * Fanins of u that are X in the lane and can still take the value that u needs from them,
 * in order of preference
 */
static int backtrace_candidates(podem_t *c, int u, int want, int lane)
{
    const model_t *m = c->m;
    const int32_t *fi = m->fanin + m->fanin_ptr[u];
    int k = m->fanin_ptr[u + 1] - m->fanin_ptr[u];
    int op = m->op[u], count = 0, j;

    switch (op) {
    case OP_BUF:
    case OP_NOT: {
        int e = op == OP_NOT ? !want : want;
        if (can_reach(c, fi[0], e, lane))
            add_candidate(c, &count, fi[0], e, 0);
        break;
    }
    case OP_AND:
    case OP_NAND:
    case OP_OR:
    case OP_NOR: {
        int e = want ^ (op == OP_NAND || op == OP_NOR);
        int is_and = op == OP_AND || op == OP_NAND;
        /* a controlling value needs one fanin, so take the easiest; otherwise every fanin
           is needed, so take the hardest first to fail early */
        int controlling = is_and ? (e == 0) : (e == 1);
        for (j = 0; j < k; j++) {
            int v = fi[j];
            int32_t cost = e ? m->cc1[v] : m->cc0[v];
            if (lane_of(c, v, lane) == VX && can_reach(c, v, e, lane))
                add_candidate(c, &count, v, e, controlling ? cost : INF - cost);
        }
        break;
    }
    case OP_XOR:
    case OP_XNOR: {
        int e = want ^ (op == OP_XNOR), parity = 0, unknown = 0;
        for (j = 0; j < k; j++) {
            int lv = lane_of(c, fi[j], lane);
            if (lv == VX)
                unknown++;
            else
                parity ^= lv;
        }
        for (j = 0; j < k; j++) {
            int v = fi[j], value;
            if (lane_of(c, v, lane) != VX)
                continue;
            value = unknown == 1 ? (e ^ parity) : (m->cc1[v] < m->cc0[v]);
            if (!can_reach(c, v, value, lane)) {
                if (unknown == 1)
                    continue;
                value = !value;
                if (!can_reach(c, v, value, lane))
                    continue;
            }
            add_candidate(c, &count, v, value, min32(m->cc0[v], m->cc1[v]));
        }
        break;
    }
    case OP_MUX: {
        int s = fi[0], a = fi[1], b = fi[2];
        int ls = lane_of(c, s, lane), la = lane_of(c, a, lane), lb = lane_of(c, b, lane);
        int reach_a, reach_b, open0, open1;
        int32_t cost0 = INF, cost1 = INF;
        int branch;
        if (ls != VX) {
            int d = ls ? b : a;
            if (lane_of(c, d, lane) == VX && can_reach(c, d, want, lane))
                add_candidate(c, &count, d, want, 0);
            break;
        }
        reach_a = can_reach(c, a, want, lane);
        reach_b = can_reach(c, b, want, lane);
        open0 = reach_a && can_reach(c, s, 0, lane);
        open1 = reach_b && can_reach(c, s, 1, lane);
        if (open0)
            cost0 = sat_add(m->cc0[s], la == VX ? (want ? m->cc1[a] : m->cc0[a]) : 0);
        if (open1)
            cost1 = sat_add(m->cc1[s], lb == VX ? (want ? m->cc1[b] : m->cc0[b]) : 0);
        if (!open0 && !open1) {
            /* equal data inputs give the value whatever the select */
            if (la == VX && reach_a)
                add_candidate(c, &count, a, want, 0);
            if (lb == VX && reach_b)
                add_candidate(c, &count, b, want, 1);
            break;
        }
        branch = open1 && (!open0 || cost1 < cost0);
        add_candidate(c, &count, s, branch, 0);
        if ((branch ? lb : la) == VX)
            add_candidate(c, &count, branch ? b : a, want, 1);
        if ((branch ? la : lb) == VX && (branch ? reach_a : reach_b))
            add_candidate(c, &count, branch ? a : b, want, 2);
        break;
    }
    default:
        break;
    }

    /* insertion sort by key, stable */
    for (j = 1; j < count; j++) {
        entry_t e = c->cand[j];
        int32_t key = c->cand_key[j];
        int i = j - 1;
        while (i >= 0 && c->cand_key[i] > key) {
            c->cand[i + 1] = c->cand[i];
            c->cand_key[i + 1] = c->cand_key[i];
            i--;
        }
        c->cand[i + 1] = e;
        c->cand_key[i + 1] = key;
    }
    return count;
}

/*
 * Depth-first search from an objective back to an unassigned free input, through nodes that
 * are X in the objective's lane. Every X fanin is stacked, the preferred one last, so a
 * search that comes back empty proves that no free input can still change the objective.
 */
static int backtrace(podem_t *c, int objective, int target, int lane, int *input, int *input_value)
{
    const model_t *m = c->m;
    size_t sp = 0;
    int j;

    if (lane < 0)
        lane = lane_of(c, objective, 0) == VX ? 0 : 1;
    if (lane_of(c, objective, lane) != VX)
        return 0;
    next_stamp(c->mark, &c->mstamp, m->n);
    RESERVE(c->stack, c->stack_cap, 1);
    c->stack[sp].node = objective;
    c->stack[sp++].aux = target;

    while (sp > 0) {
        entry_t top = c->stack[--sp];
        int u = top.node, count;

        if (c->mark[u] == c->mstamp)
            continue;
        c->mark[u] = c->mstamp;
        if (m->op[u] == OP_INPUT) {
            if (is_open_input(c, u)) {
                *input = u;
                *input_value = top.aux;
                return 1;
            }
            continue;
        }
        count = backtrace_candidates(c, u, top.aux, lane);
        RESERVE(c->stack, c->stack_cap, sp + count);
        for (j = count - 1; j >= 0; j--)
            if (c->mark[c->cand[j].node] != c->mstamp)
                c->stack[sp++] = c->cand[j];
    }
    return 0;
}

/* the good value of a node fed only through X sources stays X, so it never carries a difference */
static inline int can_know(const model_t *m, int u)
{
    return m->cc0[u] < INF || m->cc1[u] < INF;
}

/*
 * Can a difference on u still pass into its fanout v? A MUX whose select is known and equal
 * in both machines copies one data input, so a difference on any other fanin stops there.
 */
static int passes(const podem_t *c, int u, int v)
{
    const model_t *m = c->m;
    const int32_t *fi = m->fanin + m->fanin_ptr[v];
    int s;

    if (!m->reach[v] || !is_potential(c, v) || !can_know(m, v))
        return 0;
    if (m->op[v] != OP_MUX)
        return 1;
    s = fi[0];
    if (ones(c, s) == 3)
        return fi[2] == u;
    if (zeros(c, s) == 3)
        return fi[1] == u;
    return 1;
}

/*
 * Is there a path of potential nodes from start to an observe node? States under the current
 * stamp: 1 on the search stack, 2 no path, 3 path. The marks are kept over all searches of
 * one step, so a node is explored at most once a step.
 */
static int x_path(podem_t *c, int start)
{
    const model_t *m = c->m;
    size_t sp = 0, i;

    if (c->xmark[start] == c->xstamp)
        return c->xstate[start] == 3;
    RESERVE(c->stack, c->stack_cap, 1);
    c->xmark[start] = c->xstamp;
    c->xstate[start] = 1;
    c->stack[sp].node = start;
    c->stack[sp++].aux = m->fanout_ptr[start];

    while (sp > 0) {
        entry_t *top = &c->stack[sp - 1];
        int u = top->node, found = m->is_observe[u], pushed = 0;

        while (!found && !pushed && top->aux < m->fanout_ptr[u + 1]) {
            int v = m->fanout[top->aux++];
            if (!passes(c, u, v))
                continue;
            if (c->xmark[v] == c->xstamp) {
                found = c->xstate[v] == 3;
                continue;
            }
            c->xmark[v] = c->xstamp;
            c->xstate[v] = 1;
            RESERVE(c->stack, c->stack_cap, sp + 1);
            c->stack[sp].node = v;
            c->stack[sp++].aux = m->fanout_ptr[v];
            pushed = 1;
        }
        if (found) {
            for (i = 0; i < sp; i++)
                c->xstate[c->stack[i].node] = 3;
            return 1;
        }
        if (!pushed) {
            c->xstate[u] = 2;
            sp--;
        }
    }
    return 0;
}

static int compare_frontier(const void *pa, const void *pb)
{
    const frontier_t *a = pa, *b = pb;

    if (a->co != b->co)
        return a->co < b->co ? -1 : 1;
    if (a->dist != b->dist)
        return a->dist < b->dist ? -1 : 1;
    if (a->level != b->level)
        return a->level > b->level ? -1 : 1;
    return (a->node > b->node) - (a->node < b->node);
}

/*
 * Walk the differences from the site and list the D-frontier: potential gates fed by a
 * difference. Returns 1 if a difference already stands on an observe node.
 */
static int collect_frontier(podem_t *c, size_t *count)
{
    const model_t *m = c->m;
    size_t sp = 0, nfront = 0;
    int at_observe = 0, j;

    next_stamp(c->mark, &c->mstamp, m->n);
    RESERVE(c->stack, c->stack_cap, 1);
    c->mark[c->site] = c->mstamp;
    c->stack[sp++].node = c->site;
    while (sp > 0) {
        int u = c->stack[--sp].node;
        if (m->is_observe[u])
            at_observe = 1;
        for (j = m->fanout_ptr[u]; j < m->fanout_ptr[u + 1]; j++) {
            int v = m->fanout[j];
            if (c->mark[v] == c->mstamp || !m->reach[v])
                continue;
            if (is_diff(c, v)) {
                c->mark[v] = c->mstamp;
                RESERVE(c->stack, c->stack_cap, sp + 1);
                c->stack[sp++].node = v;
            } else if (passes(c, u, v)) {
                c->mark[v] = c->mstamp;
                RESERVE(c->frontier, c->frontier_cap, nfront + 1);
                c->frontier[nfront].co = m->co[v];
                c->frontier[nfront].dist = m->dist[v];
                c->frontier[nfront].level = m->level[v];
                c->frontier[nfront++].node = v;
            }
        }
    }
    *count = nfront;
    return at_observe;
}

/*
 * Objectives that open one D-frontier gate. For AND, OR and XOR gates every objective is
 * needed, in the lane given: a side input that stays X there keeps the output X in that
 * machine, which blocks the gate for good. MUX objectives take either lane and block nothing.
 */
static int gate_objectives(podem_t *c, int g, int *blocking)
{
    const model_t *m = c->m;
    const int32_t *fi = m->fanin + m->fanin_ptr[g];
    int k = m->fanin_ptr[g + 1] - m->fanin_ptr[g];
    int op = m->op[g], count = 0, j;

    *blocking = 0;
    if (op == OP_MUX) {
        int s = fi[0], a = fi[1], b = fi[2];
        if (is_diff(c, s)) {
            /* a difference on the select shows only where the data differ */
            for (j = 1; j <= 2; j++) {
                int d = fi[j], other = good_of(c, fi[3 - j]);
                if (!is_diff(c, d) && any_x(c, d))
                    add_objective(c, &count, d, other != VX ? !other : m->cc1[d] < m->cc0[d], -1);
            }
        } else if (any_x(c, s)) {
            if (is_diff(c, a) && is_diff(c, b))
                add_objective(c, &count, s, m->cc1[s] < m->cc0[s], -1);
            else if (is_diff(c, a))
                add_objective(c, &count, s, 0, -1);
            else if (is_diff(c, b))
                add_objective(c, &count, s, 1, -1);
        }
        return count;
    }

    if (op == OP_XOR || op == OP_XNOR) {
        for (j = 0; j < k; j++) {
            int v = fi[j], lane;
            if (is_diff(c, v))
                continue;
            lane = lane_of(c, v, 0) == VX ? 0 : (lane_of(c, v, 1) == VX ? 1 : -1);
            if (lane >= 0) {
                add_objective(c, &count, v, m->cc1[v] < m->cc0[v], lane);
                c->objectives[count - 1].either = 1;
            }
        }
        *blocking = count > 0;
        return count;
    }

    /* AND and OR: side inputs non-controlling in the machine where the difference is */
    {
        int noncontrolling = (op == OP_AND || op == OP_NAND), lane = -1;
        for (j = 0; j < k && lane < 0; j++)
            if (is_diff(c, fi[j]))
                lane = good_of(c, fi[j]) == noncontrolling ? 0 : 1;
        if (lane < 0)
            return 0;
        for (j = 0; j < k; j++) {
            int v = fi[j];
            if (!is_diff(c, v) && lane_of(c, v, lane) == VX)
                add_objective(c, &count, v, noncontrolling, lane);
        }
        *blocking = count > 0;
    }
    return count;
}

/*
 * Last resort when no objective leads to a free input: any unassigned free input behind an
 * X node of the region that the fault effect can still reach. None means the state is final.
 */
static int any_open_input(podem_t *c, int *input, int *input_value)
{
    const model_t *m = c->m;
    size_t region = 0, sp, r;
    int j;

    next_stamp(c->xmark, &c->xstamp, m->n);
    next_stamp(c->mark, &c->mstamp, m->n);

    /* forward region, kept at the bottom of the stack */
    RESERVE(c->stack, c->stack_cap, 1);
    c->xmark[c->site] = c->xstamp;
    c->stack[region++].node = c->site;
    for (r = 0; r < region; r++) {
        int u = c->stack[r].node;
        for (j = m->fanout_ptr[u]; j < m->fanout_ptr[u + 1]; j++) {
            int v = m->fanout[j];
            if (c->xmark[v] == c->xstamp || !m->reach[v] || !is_potential(c, v))
                continue;
            c->xmark[v] = c->xstamp;
            RESERVE(c->stack, c->stack_cap, region + 1);
            c->stack[region++].node = v;
        }
    }

    /* backward over X fanins of either machine, above the region on the same stack */
    for (r = 0; r < region; r++) {
        int root = c->stack[r].node;
        if (!any_x(c, root) || c->mark[root] == c->mstamp)
            continue;
        c->mark[root] = c->mstamp;
        sp = region;
        RESERVE(c->stack, c->stack_cap, sp + 1);
        c->stack[sp++].node = root;
        while (sp > region) {
            int u = c->stack[--sp].node;
            if (is_open_input(c, u)) {
                *input = u;
                *input_value = m->cc1[u] < m->cc0[u];
                return 1;
            }
            for (j = m->fanin_ptr[u]; j < m->fanin_ptr[u + 1]; j++) {
                int v = m->fanin[j];
                if (c->mark[v] == c->mstamp || !any_x(c, v))
                    continue;
                c->mark[v] = c->mstamp;
                RESERVE(c->stack, c->stack_cap, sp + 1);
                c->stack[sp++].node = v;
            }
        }
    }
    return 0;
}

/*
 * Conflict sets
 *
 * A failed step is explained by the decisions that its cause depends on. Every other free
 * input can take any value, or stay X, and the same failure follows, because 3-valued
 * implication is monotone. The search then jumps back to the latest decision of the set
 * instead of the latest decision made.
 */

static void conflict_clear(podem_t *c)
{
    memset(c->conflict, 0, sizeof(uint64_t) * (size_t)c->words);
}

static inline void conflict_add(podem_t *c, int level)
{
    c->conflict[level >> 6] |= (uint64_t)1 << (level & 63);
}

static void conflict_all(podem_t *c)
{
    int level;

    for (level = 0; level < c->decision_count; level++)
        conflict_add(c, level);
}

static int conflict_top(const podem_t *c)
{
    int w, b;

    for (w = (c->decision_count + 63) / 64 - 1; w >= 0; w--)
        if (c->conflict[w])
            for (b = 63; b >= 0; b--)
                if ((c->conflict[w] >> b) & 1)
                    return w * 64 + b;
    return -1;
}

static int branch_top(const podem_t *c, int level)
{
    const uint64_t *set = c->branch_conflict + (size_t)level * c->words;
    int w, b;

    for (w = level / 64; w >= 0; w--)
        if (set[w])
            for (b = 63; b >= 0; b--)
                if ((set[w] >> b) & 1)
                    return w * 64 + b;
    return -1;
}

static void explain_begin(podem_t *c)
{
    conflict_clear(c);
    next_stamp(c->emark, &c->estamp, 2 * c->m->n);
    next_stamp(c->wmark, &c->wstamp, 4 * c->m->n);
}

static void push_explain(podem_t *c, size_t *sp, int u, int lane)
{
    RESERVE(c->estack, c->estack_cap, *sp + 1);
    c->estack[*sp].node = u;
    c->estack[(*sp)++].aux = lane;
}

/*
 * How far back the value of u reaches: the level where it was set, or for an implied or
 * flipped decision the latest level that its first branch failed on. Base values are free.
 */
static inline int32_t value_cost(const podem_t *c, int u)
{
    int level = c->set_level[u];
    return level < 0 ? -1 : c->anchor[level];
}

/*
 * Decisions that hold the known value of u in one lane. For a controlled gate one
 * controlling fanin is enough, and we take the one that was set earliest, so the set
 * leans on old decisions and the jump goes further back.
 */
static void explain_known(podem_t *c, int start, int start_lane)
{
    const model_t *m = c->m;
    size_t sp = 0;
    int j;

    push_explain(c, &sp, start, start_lane);
    while (sp > 0) {
        entry_t top = c->estack[--sp];
        int u = top.node, lane = top.aux, op = m->op[u], value;
        const int32_t *fi = m->fanin + m->fanin_ptr[u];
        int k = m->fanin_ptr[u + 1] - m->fanin_ptr[u];

        if (c->emark[2 * u + lane] == c->estamp)
            continue;
        c->emark[2 * u + lane] = c->estamp;
        if (lane == 1 && u == c->site)
            continue;
        if (op == OP_INPUT) {
            int level = c->input_level[u];
            if (level >= 0 && level < c->decision_count && c->decisions[level].node == u)
                conflict_add(c, level);
            continue;
        }
        if (k == 0)
            continue;
        value = lane_of(c, u, lane);
        if (value == VX) {
            conflict_all(c);
            return;
        }
        switch (op) {
        case OP_AND:
        case OP_NAND:
        case OP_OR:
        case OP_NOR: {
            int controlling = (op == OP_OR || op == OP_NOR);
            int inverted = (op == OP_NAND || op == OP_NOR);
            int best = -1;
            if ((value ^ inverted) == controlling) {
                for (j = 0; j < k; j++) {
                    int v = fi[j];
                    if (lane_of(c, v, lane) != controlling)
                        continue;
                    if (c->emark[2 * v + lane] == c->estamp) {
                        best = v;
                        break;
                    }
                    if (best < 0 || value_cost(c, v) < value_cost(c, best))
                        best = v;
                }
                if (best < 0) {
                    conflict_all(c);
                    return;
                }
                push_explain(c, &sp, best, lane);
                break;
            }
            for (j = 0; j < k; j++)
                push_explain(c, &sp, fi[j], lane);
            break;
        }
        case OP_MUX: {
            int s = fi[0], a = fi[1], b = fi[2], ls = lane_of(c, s, lane);
            int by_select = ls != VX && lane_of(c, fi[1 + ls], lane) == value;
            int by_data = lane_of(c, a, lane) == value && lane_of(c, b, lane) == value;
            if (by_select && by_data) {
                int32_t select_cost = value_cost(c, s) > value_cost(c, fi[1 + ls]) ? value_cost(c, s)
                                                                                  : value_cost(c, fi[1 + ls]);
                int32_t data_cost = value_cost(c, a) > value_cost(c, b) ? value_cost(c, a) : value_cost(c, b);
                by_data = data_cost < select_cost;
                by_select = !by_data;
            }
            if (by_select) {
                push_explain(c, &sp, s, lane);
                push_explain(c, &sp, fi[1 + ls], lane);
            } else if (by_data) {
                push_explain(c, &sp, a, lane);
                push_explain(c, &sp, b, lane);
            } else {
                conflict_all(c);
                return;
            }
            break;
        }
        default:
            for (j = 0; j < k; j++)
                push_explain(c, &sp, fi[j], lane);
            break;
        }
    }
}

/* can the objective still be met? An XOR side input may take either value. */
static int objective_open(podem_t *c, objective_t *o)
{
    if (o->lane < 0)
        o->lane = (int8_t)(lane_of(c, o->node, 0) == VX ? 0 : 1);
    if (can_reach(c, o->node, o->value, o->lane))
        return 1;
    if (o->either && can_reach(c, o->node, !o->value, o->lane)) {
        o->value = (int8_t)!o->value;
        return 1;
    }
    return 0;
}

static void push_why(podem_t *c, size_t *sp, int u, int value)
{
    RESERVE(c->wstack, c->wstack_cap, *sp + 1);
    c->wstack[*sp].node = u;
    c->wstack[(*sp)++].aux = value;
}

/* cost of explaining a "no" answer: free for a static one, else the level of a known value */
static int32_t why_cost(const podem_t *c, int u, int value, int lane)
{
    if (lane_of(c, u, lane) == VX)
        return reach_base(c, u, value, lane) == 0 ? -2 : INF;
    return value_cost(c, u);
}

/*
 * Decisions behind a "no" from can_reach: the same walk, keeping one failing fanin where one
 * is enough and every fanin where all of them fail.
 */
static void explain_cannot(podem_t *c, int start, int start_value, int lane)
{
    const model_t *m = c->m;
    size_t sp = 0;
    int j;

    push_why(c, &sp, start, start_value);
    while (sp > 0) {
        entry_t top = c->wstack[--sp];
        int u = top.node, value = top.aux, key = reach_key(u, value, lane), op = m->op[u], base;
        const int32_t *fi = m->fanin + m->fanin_ptr[u];
        int k = m->fanin_ptr[u + 1] - m->fanin_ptr[u];

        if (c->wmark[key] == c->wstamp)
            continue;
        c->wmark[key] = c->wstamp;
        base = reach_base(c, u, value, lane);
        if (base == 0) {
            if (lane_of(c, u, lane) != VX)
                explain_known(c, u, lane);
            continue;
        }
        if (base == 1 || reach_get(c, u, value, lane)) {
            conflict_all(c);
            return;
        }
        switch (op) {
        case OP_BUF:
            push_why(c, &sp, fi[0], value);
            break;
        case OP_NOT:
            push_why(c, &sp, fi[0], !value);
            break;
        case OP_AND:
        case OP_NAND:
        case OP_OR:
        case OP_NOR: {
            int e = value ^ (op == OP_NAND || op == OP_NOR);
            int controlling = (op == OP_OR || op == OP_NOR), best = -1;
            for (j = 0; j < k; j++) {
                if (e == controlling) {
                    push_why(c, &sp, fi[j], e);
                } else if (!reach_get(c, fi[j], e, lane)) {
                    if (best < 0 || why_cost(c, fi[j], e, lane) < why_cost(c, best, e, lane))
                        best = fi[j];
                }
            }
            if (e != controlling) {
                if (best < 0) {
                    conflict_all(c);
                    return;
                }
                push_why(c, &sp, best, e);
            }
            break;
        }
        case OP_XOR:
        case OP_XNOR: {
            int dead = -1;
            for (j = 0; j < k && dead < 0; j++)
                if (!reach_get(c, fi[j], 0, lane) && !reach_get(c, fi[j], 1, lane))
                    dead = fi[j];
            if (dead >= 0) {
                push_why(c, &sp, dead, 0);
                push_why(c, &sp, dead, 1);
                break;
            }
            /* every fanin has one value left, so the parity is fixed */
            for (j = 0; j < k; j++)
                push_why(c, &sp, fi[j], !reach_get(c, fi[j], 1, lane));
            break;
        }
        case OP_MUX: {
            int s = fi[0], a = fi[1], b = fi[2];
            int reach_a = reach_get(c, a, value, lane), reach_b = reach_get(c, b, value, lane);
            if (!reach_a && !reach_b) {
                push_why(c, &sp, a, value);
                push_why(c, &sp, b, value);
            } else if (!reach_a) {
                push_why(c, &sp, a, value);
                push_why(c, &sp, s, 1);
            } else if (!reach_b) {
                push_why(c, &sp, b, value);
                push_why(c, &sp, s, 0);
            } else {
                conflict_all(c);
                return;
            }
            break;
        }
        default:
            break;
        }
    }
}

/*
 * Decisions that close every path from the site to an observe node. The region that a
 * difference can still enter is walked again, and each fanout that stops it is explained:
 * known and equal in both machines, a MUX select that picks another input, or a frontier
 * gate listed as blocked. A region that does reach an observe node means the step's own
 * check saw something else, so every decision is taken.
 */
static void explain_no_path(podem_t *c, size_t blocked)
{
    const model_t *m = c->m;
    size_t sp = 0, i;
    int j;

    next_stamp(c->xmark, &c->xstamp, m->n);
    for (i = 0; i < blocked; i++) {
        int g = c->frontier[i].node, blocking, count = gate_objectives(c, g, &blocking);
        const int32_t *fi = m->fanin + m->fanin_ptr[g];
        int k = m->fanin_ptr[g + 1] - m->fanin_ptr[g];
        int closed = -1;
        for (j = 0; j < count && closed < 0; j++)
            if (!objective_open(c, &c->objectives[j]))
                closed = j;
        if (!blocking || closed < 0) {
            conflict_all(c);
            return;
        }
        c->xmark[g] = c->xstamp;
        {
            const objective_t *o = &c->objectives[closed];
            explain_cannot(c, o->node, o->value, o->lane);
            if (o->either)
                explain_cannot(c, o->node, !o->value, o->lane);
        }
        for (j = 0; j < k; j++)
            if (is_diff(c, fi[j])) {
                explain_known(c, fi[j], 0);
                explain_known(c, fi[j], 1);
                break;
            }
    }

    next_stamp(c->mark, &c->mstamp, m->n);
    RESERVE(c->stack, c->stack_cap, 1);
    c->mark[c->site] = c->mstamp;
    c->stack[sp++].node = c->site;
    while (sp > 0) {
        int u = c->stack[--sp].node;
        if (m->is_observe[u]) {
            conflict_all(c);
            return;
        }
        for (j = m->fanout_ptr[u]; j < m->fanout_ptr[u + 1]; j++) {
            int v = m->fanout[j];
            if (c->mark[v] == c->mstamp || !m->reach[v] || c->xmark[v] == c->xstamp)
                continue;
            if (is_diff(c, v) || passes(c, u, v)) {
                c->mark[v] = c->mstamp;
                RESERVE(c->stack, c->stack_cap, sp + 1);
                c->stack[sp++].node = v;
            } else if (!can_know(m, v)) {
                continue;
            } else if (!is_potential(c, v)) {
                explain_known(c, v, 0);
                explain_known(c, v, 1);
            } else {
                int s = m->fanin[m->fanin_ptr[v]];
                explain_known(c, s, 0);
                explain_known(c, s, 1);
            }
        }
    }
}

/*
 * Is the condition or the excitation out of reach in the current state? Fills the conflict
 * set if so.
 */
static int requirement_lost(podem_t *c)
{
    const model_t *m = c->m;
    int good_site = good_of(c, c->site);
    int good_cond = c->cond >= 0 ? good_of(c, c->cond) : VX;

    explain_begin(c);
    next_stamp(c->reach_mark, &c->reach_stamp, 4 * m->n);
    if (c->cond >= 0 && good_cond != VX && good_cond != c->cond_value) {
        explain_known(c, c->cond, 0);
        return 1;
    }
    if (good_site == c->stuck) {
        explain_known(c, c->site, 0);
        return 1;
    }
    if (c->cond >= 0 && good_cond == VX && !can_reach(c, c->cond, c->cond_value, 0)) {
        explain_cannot(c, c->cond, c->cond_value, 0);
        return 1;
    }
    if (good_site == VX && !can_reach(c, c->site, !c->stuck, 0)) {
        explain_cannot(c, c->site, !c->stuck, 0);
        return 1;
    }
    return 0;
}

static int podem_step(podem_t *c, int *input, int *input_value)
{
    const model_t *m = c->m;
    int good_site = good_of(c, c->site);
    int good_cond = c->cond >= 0 ? good_of(c, c->cond) : VX;
    int at_observe = 0, open_gates = 0, i, j;
    size_t nfront = 0, alive = 0;

    explain_begin(c);
    next_stamp(c->reach_mark, &c->reach_stamp, 4 * m->n);
    c->required = 0;
    if (c->cond >= 0 && good_cond != VX && good_cond != c->cond_value) {
        explain_known(c, c->cond, 0);
        return STEP_FAIL;
    }
    if (good_site == c->stuck) {
        explain_known(c, c->site, 0);
        return STEP_FAIL;
    }

    if (good_site != VX) {
        at_observe = collect_frontier(c, &nfront);
        if (at_observe && (c->cond < 0 || good_cond == c->cond_value))
            return STEP_SUCCESS;
    }

    /* X-path check from the frontier, or from the site while it is not yet excited */
    if (!at_observe) {
        next_stamp(c->xmark, &c->xstamp, m->n);
        if (good_site == VX) {
            if (!x_path(c, c->site)) {
                explain_no_path(c, 0);
                return STEP_FAIL;
            }
        } else {
            qsort(c->frontier, nfront, sizeof(frontier_t), compare_frontier);
            for (i = 0; i < (int)nfront; i++)
                if (x_path(c, c->frontier[i].node))
                    c->frontier[alive++] = c->frontier[i];
            if (alive == 0) {
                explain_no_path(c, 0);
                return STEP_FAIL;
            }
        }
    }

    /* a condition or excitation that no free input can reach stays X in every extension */
    if (c->cond >= 0 && good_cond == VX) {
        if (!can_reach(c, c->cond, c->cond_value, 0)) {
            explain_cannot(c, c->cond, c->cond_value, 0);
            return STEP_FAIL;
        }
        c->required = 1;
        if (backtrace(c, c->cond, c->cond_value, 0, input, input_value))
            return STEP_DECIDE;
        conflict_all(c);
        return STEP_FAIL;
    }
    if (good_site == VX) {
        if (!can_reach(c, c->site, !c->stuck, 0)) {
            explain_cannot(c, c->site, !c->stuck, 0);
            return STEP_FAIL;
        }
        c->required = 1;
        if (backtrace(c, c->site, !c->stuck, 0, input, input_value))
            return STEP_DECIDE;
        conflict_all(c);
        return STEP_FAIL;
    }

    /* Every future difference passes a gate of the frontier, so all of them blocked is a
       failure. A gate is blocked when one of the side values it needs can't be reached. */
    for (i = 0; i < (int)alive; i++) {
        int blocking, blocked = 0, chosen = -1, count = gate_objectives(c, c->frontier[i].node, &blocking);
        for (j = 0; j < count && !blocked; j++) {
            if (!objective_open(c, &c->objectives[j]))
                blocked = blocking;
            else if (chosen < 0)
                chosen = j;
        }
        if (blocked)
            continue;
        open_gates++;
        if (chosen >= 0) {
            const objective_t *o = &c->objectives[chosen];
            if (backtrace(c, o->node, o->value, o->lane, input, input_value))
                return STEP_DECIDE;
        }
    }
    if (open_gates == 0) {
        explain_no_path(c, alive);
        return STEP_FAIL;
    }
    if (any_open_input(c, input, input_value))
        return STEP_DECIDE;
    conflict_all(c);
    return STEP_FAIL;
}

/*
 * Inputs already set by a preset count as fixed for this fault: they are never decisions,
 * so no conflict set names them and no backjump can change them. Returns 0 untestable,
 * 1 found, 2 aborted, 3 untestable under the preset.
 */
static int podem_fault(podem_t *c, int site, int stuck, int cond, int cond_value, const int8_t *preset,
                       int limit, int8_t *cube, int32_t *backtracks)
{
    const model_t *m = c->m;
    int status = 0, used = 0, preset_count = 0, i;
    uint8_t n1, n0;

    c->site = site;
    c->stuck = stuck;
    c->cond = cond;
    c->cond_value = cond_value;
    c->decision_count = 0;
    memset(cube, -1, (size_t)m->n_inputs);
    *backtracks = 0;
    for (i = 0; preset && i < m->n_inputs; i++)
        preset_count += preset[i] >= 0 && m->input_fixed[i] < 0;

    if (!m->reach[site] || (stuck ? m->cc0[site] : m->cc1[site]) >= INF)
        return preset_count ? 3 : 0;
    if (cond >= 0 && (cond_value ? m->cc1[cond] : m->cc0[cond]) >= INF)
        return preset_count ? 3 : 0;

    n1 = (uint8_t)ones(c, site);
    n0 = (uint8_t)zeros(c, site);
    force_site(c, site, &n1, &n0);
    if (n1 != ones(c, site) || n0 != zeros(c, site))
        set_value(c, site, n1, n0);
    for (i = 0; preset && i < m->n_inputs; i++) {
        int u = m->inputs[i];
        if (preset[i] < 0 || m->input_fixed[i] >= 0)
            continue;
        n1 = preset[i] ? 3 : 0;
        n0 = preset[i] ? 0 : 3;
        force_site(c, u, &n1, &n0);
        set_value(c, u, n1, n0);
    }
    imply(c);

    for (;;) {
        int input = -1, value = 0, step = podem_step(c, &input, &value), top;

        if (step == STEP_SUCCESS) {
            status = 1;
            for (i = 0; i < m->n_inputs; i++) {
                int g = good_of(c, m->inputs[i]);
                cube[i] = (int8_t)(g == VX ? -1 : g);
            }
            break;
        }
        if (step == STEP_DECIDE) {
            int level = c->decision_count++, probe = c->required;
            decision_t *d = &c->decisions[level];
            d->node = input;
            d->value = (int8_t)value;
            d->flipped = 0;
            d->trail = (int32_t)c->trail_count;
            c->input_level[input] = level;
            c->anchor[level] = level;

            /* Try the other value first when the decision serves the condition or the
               excitation. If that loses them, the chosen value is implied: it goes in as a
               decision already flipped, whose first branch failed for the reasons found. */
            if (probe) {
                assign_input(c, input, !value);
                probe = requirement_lost(c);
                undo_to(c, (size_t)d->trail);
                if (probe && !(c->conflict[level >> 6] >> (level & 63) & 1)) {
                    c->decision_count = level;
                    goto backjump;
                }
                if (probe) {
                    uint64_t *keep = c->branch_conflict + (size_t)level * c->words;
                    memcpy(keep, c->conflict, sizeof(uint64_t) * (size_t)c->words);
                    keep[level >> 6] &= ~((uint64_t)1 << (level & 63));
                    d->flipped = 1;
                }
            }
            c->anchor[level] = d->flipped ? branch_top(c, level) : level;
            assign_input(c, input, value);
            continue;
        }

    backjump:
        /* Backjump to the latest decision in the conflict set. A decision already tried both
           ways adds the conflict set of its first branch and is dropped. */
        for (;;) {
            decision_t *d;
            top = conflict_top(c);
            if (top < 0)
                break;
            d = &c->decisions[top];
            if (!d->flipped)
                break;
            for (i = 0; i < c->words; i++)
                c->conflict[i] |= c->branch_conflict[(size_t)top * c->words + i];
            c->conflict[top >> 6] &= ~((uint64_t)1 << (top & 63));
            c->decision_count = top;
        }
        if (top < 0) {
            status = preset_count ? 3 : 0;
            break;
        }
        if (used >= limit) {
            status = 2;
            break;
        }
        {
            decision_t *d = &c->decisions[top];
            uint64_t *keep = c->branch_conflict + (size_t)top * c->words;
            memcpy(keep, c->conflict, sizeof(uint64_t) * (size_t)c->words);
            keep[top >> 6] &= ~((uint64_t)1 << (top & 63));
            c->anchor[top] = branch_top(c, top);
            undo_to(c, (size_t)d->trail);
            c->decision_count = top + 1;
            d->value = (int8_t)!d->value;
            d->flipped = 1;
            used++;
            assign_input(c, d->node, d->value);
        }
    }
    undo_to(c, 0);
    *backtracks = used;
    return status;
}

typedef struct {
    const model_t *m;
    const int32_t *node, *cond;
    const int8_t *value, *cond_value, *preset;
    int limit, first, last;
    int8_t *cubes, *status;
    int32_t *backtracks;
} podem_job_t;

static void *podem_worker(void *arg)
{
    podem_job_t *job = arg;
    const model_t *m = job->m;
    podem_t c;
    int f, i, width = m->max_fanin, total = job->last - job->first;
    uint64_t *order = xmalloc(sizeof(uint64_t) * (size_t)total);

    memset(&c, 0, sizeof(c));
    c.m = m;
    c.value = xmalloc(m->n);
    c.queued = xcalloc(m->n, 1);
    c.xstate = xcalloc(m->n, 1);
    queue_init(&c.queue, m);
    c.mark = xcalloc(m->n, sizeof(uint32_t));
    c.xmark = xcalloc(m->n, sizeof(uint32_t));
    c.decisions = xcalloc((size_t)m->n_inputs + 1, sizeof(decision_t));
    c.a1 = xmalloc(sizeof(uint64_t) * width);
    c.a0 = xmalloc(sizeof(uint64_t) * width);
    c.cand = xmalloc(sizeof(entry_t) * width);
    c.cand_key = xmalloc(sizeof(int32_t) * width);
    c.objectives = xmalloc(sizeof(objective_t) * width);
    c.set_level = xmalloc(sizeof(int32_t) * m->n);
    c.input_level = xmalloc(sizeof(int32_t) * m->n);
    c.words = (m->n_inputs + 64) / 64;
    c.conflict = xcalloc((size_t)c.words, sizeof(uint64_t));
    c.branch_conflict = xcalloc((size_t)(m->n_inputs + 1) * c.words, sizeof(uint64_t));
    c.anchor = xcalloc((size_t)m->n_inputs + 1, sizeof(int32_t));
    c.emark = xcalloc(2 * (size_t)m->n, sizeof(uint32_t));
    c.wmark = xcalloc(4 * (size_t)m->n, sizeof(uint32_t));
    c.reach_mark = xcalloc(4 * (size_t)m->n, sizeof(uint32_t));
    c.reach_memo = xcalloc(4 * (size_t)m->n, 1);
    c.questions = xmalloc(sizeof(entry_t) * (2 * (size_t)width + 4));
    memcpy(c.value, m->base, m->n);
    for (i = 0; i < m->n; i++)
        c.set_level[i] = c.input_level[i] = -1;

    /* site order for cache reuse, as in fault simulation */
    for (i = 0; i < total; i++)
        order[i] = ((uint64_t)(uint32_t)job->node[job->first + i] << 32) | (uint32_t)(job->first + i);
    qsort(order, total, sizeof(uint64_t), compare_key);

    for (i = 0; i < total; i++) {
        f = (int)(order[i] & 0xffffffffu);
        job->status[f] = (int8_t)podem_fault(&c, job->node[f], job->value[f], job->cond[f],
                                             job->cond_value[f], job->preset, job->limit,
                                             job->cubes + (size_t)f * m->n_inputs,
                                             &job->backtracks[f]);
    }

    free(c.value);
    free(c.queued);
    free(c.xstate);
    queue_free(&c.queue);
    free(c.mark);
    free(c.xmark);
    free(c.decisions);
    free(c.a1);
    free(c.a0);
    free(c.cand);
    free(c.cand_key);
    free(c.objectives);
    free(c.set_level);
    free(c.input_level);
    free(c.conflict);
    free(c.branch_conflict);
    free(c.anchor);
    free(c.emark);
    free(c.wmark);
    free(c.wstack);
    free(c.reach_mark);
    free(c.reach_memo);
    free(c.rstack);
    free(c.questions);
    free(c.estack);
    free(c.trail);
    free(c.stack);
    free(c.frontier);
    free(order);
    return NULL;
}

static void podem_run(const model_t *m, int nf, const int32_t *node, const int8_t *value,
                      const int32_t *cond, const int8_t *cond_value, const int8_t *preset, int limit,
                      int8_t *cubes, int8_t *status, int32_t *backtracks, int threads)
{
    podem_job_t *jobs;
    int t, chunk;

    threads = clamp_threads(threads, nf);
    jobs = xcalloc(threads, sizeof(podem_job_t));
    chunk = (nf + threads - 1) / threads;
    for (t = 0; t < threads; t++) {
        podem_job_t *job = &jobs[t];
        job->m = m;
        job->node = node;
        job->value = value;
        job->cond = cond;
        job->cond_value = cond_value;
        job->preset = preset;
        job->limit = limit;
        job->cubes = cubes;
        job->status = status;
        job->backtracks = backtracks;
        job->first = t * chunk < nf ? t * chunk : nf;
        job->last = (t + 1) * chunk < nf ? (t + 1) * chunk : nf;
    }
    run_jobs(podem_worker, jobs, sizeof(podem_job_t), threads);
    free(jobs);
}

void atpg_podem(void *handle, int nf, const int32_t *node, const int8_t *value, const int32_t *cond,
                const int8_t *cond_value, int backtrack_limit, int8_t *cubes, int8_t *status,
                int32_t *backtracks, int threads)
{
    podem_run(handle, nf, node, value, cond, cond_value, NULL, backtrack_limit, cubes, status,
              backtracks, threads);
}

/* PODEM with the inputs of preset (-1 free, 0 or 1 set) held for every fault */
void atpg_podem_preset(void *handle, int nf, const int32_t *node, const int8_t *value,
                       const int32_t *cond, const int8_t *cond_value, const int8_t *preset,
                       int backtrack_limit, int8_t *cubes, int8_t *status, int32_t *backtracks,
                       int threads)
{
    podem_run(handle, nf, node, value, cond, cond_value, preset, backtrack_limit, cubes, status,
              backtracks, threads);
}
